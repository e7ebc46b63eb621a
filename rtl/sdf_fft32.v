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

    // products are kept modulo 2**PW, which holds every rotated point exactly
    localparam PW = 2 * W;
    localparam DIGITS = (W + 2) / 2;
    localparam KW = 2 * DIGITS;

    // twiddle table
    function signed [16:0] cosine16;
        input [4:0] e;
        reg [4:0] k;
        reg [15:0] magnitude;
        begin
            k = e[4] ? 5'd0 - e : e;
            case ((k > 5'd8) ? 5'd16 - k : k)
                5'd0:    magnitude = 16'd32768;
                5'd1:    magnitude = 16'd32138;
                5'd2:    magnitude = 16'd30274;
                5'd3:    magnitude = 16'd27246;
                5'd4:    magnitude = 16'd23170;
                5'd5:    magnitude = 16'd18205;
                5'd6:    magnitude = 16'd12540;
                5'd7:    magnitude = 16'd6393;
                default: magnitude = 16'd0;
            endcase
            if (k > 5'd8) begin
                cosine16 = -$signed({1'b0, magnitude});
            end else begin
                cosine16 = $signed({1'b0, magnitude});
            end
        end
    endfunction

    // ties away from zero keep the table symmetric
    function signed [W:0] table_round;
        input signed [16:0] value;
        reg [16:0] magnitude;
        begin
            magnitude = value[16] ? -value : value;
            if (W < 16) begin
                magnitude = (magnitude + (17'd1 << (15 - W))) >> (16 - W);
            end
            table_round = value[16] ? -magnitude[W:0] : magnitude[W:0];
        end
    endfunction

    function [4:0] exponent;
        input [4:0] position;
        begin
            exponent = position[1:0] * {position[2], position[3], position[4]};
        end
    endfunction

    // radix-4 digit of k at 2*i as {negative, two, one}
    function [2:0] booth_digit;
        input [KW-1:0] k;
        input integer i;
        reg high;
        reg middle;
        reg low;
        begin
            high = k[2*i+1];
            middle = k[2*i];
            low = (i == 0) ? 1'b0 : k[2*i-1];
            booth_digit[0] = middle ^ low;
            booth_digit[1] = (high & ~middle & ~low) | (~high & middle & low);
            booth_digit[2] = high & ~(middle & low);
        end
    endfunction

    // sum of the offsets that flipping the top bit of every row leaves behind
    function [PW-1:0] booth_bias;
        input integer top;
        integer i;
        begin
            booth_bias = {PW{1'b0}};
            for (i = 0; i < DIGITS; i = i + 1) begin
                booth_bias = booth_bias - ({{PW-1{1'b0}}, 1'b1} << (top + 2 * i));
            end
        end
    endfunction

    // canonical signed digits of the w8 constant
    localparam [W:0] W8_CONSTANT = table_round(17'sd23170);

    function [1:0] csd_digit;
        input integer position;
        integer rest;
        integer j;
        integer digit;
        begin
            rest = W8_CONSTANT;
            digit = 0;
            for (j = 0; j <= position; j = j + 1) begin
                if (rest % 2 == 0) begin
                    digit = 0;
                end else if (rest % 4 == 1) begin
                    digit = 1;
                end else begin
                    digit = -1;
                end
                rest = (rest - digit) / 2;
            end
            csd_digit = (digit == 1) ? 2'b01 : (digit == -1) ? 2'b10 : 2'b00;
        end
    endfunction

    function [PW-1:0] csd_bias;
        input integer top;
        integer j;
        begin
            csd_bias = {PW{1'b0}};
            for (j = 0; j <= W; j = j + 1) begin
                if (csd_digit(j) != 2'b00) begin
                    csd_bias = csd_bias - ({{PW-1{1'b0}}, 1'b1} << (top + j));
                end
                if (csd_digit(j) == 2'b10) begin
                    csd_bias = csd_bias + ({{PW-1{1'b0}}, 1'b1} << j);
                end
            end
        end
    endfunction

    localparam [PW-1:0] ROUND_HALF = {{PW-1{1'b0}}, 1'b1} << (W - 2);
    localparam [PW-1:0] W8_BIAS = csd_bias(W) + ROUND_HALF;
    localparam [PW-1:0] K1_BIAS = booth_bias(W + 1) + ROUND_HALF;
    localparam [PW-1:0] K2_BIAS = booth_bias(W);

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
    wire [W-1:0] shifted_re = swap_re << in_shift;
    wire [W-1:0] shifted_im = swap_im << in_shift;

    // a shift by s keeps the value when the top s+1 bits agree
    wire [W-1:0] lost_bits;
    wire         shift_past = (in_shift >= W);

    genvar n;
    generate
        for (n = 0; n < W - 1; n = n + 1) begin : lost
            assign lost_bits[n] = (in_shift >= W - 1 - n);
        end
    endgenerate
    assign lost_bits[W-1] = 1'b0;

    wire shift_wrap_re = |((swap_re ^ {W{swap_re[W-1]}}) & lost_bits) | (shift_past & swap_re[W-1]);
    wire shift_wrap_im = |((swap_im ^ {W{swap_im[W-1]}}) & lost_bits) | (shift_past & swap_im[W-1]);

    reg [W-1:0] input_re;
    reg [W-1:0] input_im;
    reg [3:0]   input_tag;
    reg [4:0]   input_pos;
    reg         pass_halve;
    reg         pass_inverse;

    always @(posedge gated_clk) begin
        input_re <= shifted_re;
        input_im <= shifted_im;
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
    genvar i;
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

            // b times -j is (b_im, -b_re), so the imaginary part adds the inverse of b_re and a carry
            wire [W:0] a_re_wide = {a_re[W-1], a_re};
            wire [W:0] a_im_wide = {a_im[W-1], a_im};
            wire [W:0] c_re = turn ? {b_im[W-1], b_im} : {b_re[W-1], b_re};
            wire [W:0] c_im = turn ? ~{b_re[W-1], b_re} : {b_im[W-1], b_im};

            // ripple sum and difference, sharing the half sums
            wire [W+1:0] carry_top_re;
            wire [W+1:0] carry_bottom_re;
            wire [W+1:0] carry_top_im;
            wire [W+1:0] carry_bottom_im;
            wire [W:0]   top_re;
            wire [W:0]   bottom_re;
            wire [W:0]   top_im;
            wire [W:0]   bottom_im;

            assign carry_top_re[0] = 1'b0;
            assign carry_bottom_re[0] = 1'b1;
            assign carry_top_im[0] = turn;
            assign carry_bottom_im[0] = ~turn;

            for (i = 0; i <= W; i = i + 1) begin : ripple
                wire half_re = a_re_wide[i] ^ c_re[i];
                wire half_im = a_im_wide[i] ^ c_im[i];

                assign top_re[i] = half_re ^ carry_top_re[i];
                assign carry_top_re[i+1] = (a_re_wide[i] & c_re[i]) | (carry_top_re[i] & half_re);
                assign bottom_re[i] = ~half_re ^ carry_bottom_re[i];
                assign carry_bottom_re[i+1] = (a_re_wide[i] & ~c_re[i]) | (carry_bottom_re[i] & ~half_re);
                assign top_im[i] = half_im ^ carry_top_im[i];
                assign carry_top_im[i+1] = (a_im_wide[i] & c_im[i]) | (carry_top_im[i] & half_im);
                assign bottom_im[i] = ~half_im ^ carry_bottom_im[i];
                assign carry_bottom_im[i+1] = (a_im_wide[i] & ~c_im[i]) | (carry_bottom_im[i] & ~half_im);
            end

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

    // w8 rotation, pre-adds then a constant product by shifts and adds
    wire [W-1:0] w8_x = result_re[2*W-1:W];
    wire [W-1:0] w8_y = result_im[2*W-1:W];
    wire [4:0]   w8_pos_in = result_pos[9:5];

    wire [W:0]   w8_x_wide = {w8_x[W-1], w8_x};
    wire [W:0]   w8_y_wide = {w8_y[W-1], w8_y};
    wire [W+1:0] w8_carry_sum;
    wire [W+1:0] w8_carry_diff;
    wire [W:0]   w8_sum_next;
    wire [W:0]   w8_diff_next;

    assign w8_carry_sum[0] = 1'b0;
    assign w8_carry_diff[0] = 1'b1;

    generate
        for (i = 0; i <= W; i = i + 1) begin : w8_ripple
            wire half = w8_y_wide[i] ^ w8_x_wide[i];

            assign w8_sum_next[i] = half ^ w8_carry_sum[i];
            assign w8_carry_sum[i+1] = (w8_y_wide[i] & w8_x_wide[i]) | (w8_carry_sum[i] & half);
            assign w8_diff_next[i] = ~half ^ w8_carry_diff[i];
            assign w8_carry_diff[i+1] = (w8_y_wide[i] & ~w8_x_wide[i]) | (w8_carry_diff[i] & ~half);
        end
    endgenerate

    reg [W:0]   w8_sum;
    reg [W:0]   w8_diff;
    reg [W-1:0] w8_re;
    reg [W-1:0] w8_im;
    reg         w8_rotate;
    reg [3:0]   w8_tag;
    reg [4:0]   w8_pos;

    always @(posedge gated_clk) begin
        w8_sum <= w8_sum_next;
        w8_diff <= w8_diff_next;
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

    // every row has its top bit flipped, and the bias takes the offsets back out
    wire [W:0] w8_sum_flipped = w8_sum ^ {1'b1, {W{1'b0}}};
    wire [W:0] w8_diff_flipped = w8_diff ^ {1'b1, {W{1'b0}}};

    reg [PW-1:0] w8_product_re;
    reg [PW-1:0] w8_product_im;
    integer j;

    always @(*) begin
        w8_product_re = W8_BIAS;
        w8_product_im = W8_BIAS;
        for (j = 0; j <= W; j = j + 1) begin
            if (csd_digit(j) == 2'b01) begin
                w8_product_re = w8_product_re + ({{PW-W-1{1'b0}}, w8_sum_flipped} << j);
                w8_product_im = w8_product_im + ({{PW-W-1{1'b0}}, w8_diff_flipped} << j);
            end
            if (csd_digit(j) == 2'b10) begin
                w8_product_re = w8_product_re + ({{PW-W-1{1'b0}}, ~w8_sum_flipped} << j);
                w8_product_im = w8_product_im + ({{PW-W-1{1'b0}}, ~w8_diff_flipped} << j);
            end
        end
    end

    wire [W:0] w8_rounded_re = w8_product_re[PW-1:W-1];
    wire [W:0] w8_rounded_im = w8_product_im[PW-1:W-1];
    wire w8_wrap = (w8_rounded_re[W] ^ w8_rounded_re[W-1]) | (w8_rounded_im[W] ^ w8_rounded_im[W-1]);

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

    // twiddle rotation with three products: re = (x+y)*C - y*(C+S), im = (x+y)*C + x*(S-C)
    wire [W-1:0] twiddle_x = result_re[3*W-1:2*W];
    wire [W-1:0] twiddle_y = result_im[3*W-1:2*W];
    wire [4:0]   twiddle_pos_in = result_pos[14:10];

    wire [W:0]   twiddle_x_wide = {twiddle_x[W-1], twiddle_x};
    wire [W:0]   twiddle_y_wide = {twiddle_y[W-1], twiddle_y};
    wire [W+1:0] twiddle_carry;
    wire [W:0]   twiddle_xy_next;

    assign twiddle_carry[0] = 1'b0;

    generate
        for (i = 0; i <= W; i = i + 1) begin : twiddle_ripple
            wire half = twiddle_x_wide[i] ^ twiddle_y_wide[i];

            assign twiddle_xy_next[i] = half ^ twiddle_carry[i];
            assign twiddle_carry[i+1] = (twiddle_x_wide[i] & twiddle_y_wide[i]) | (twiddle_carry[i] & half);
        end
    endgenerate

    // radix-4 digits of the three factors, from a table of the position
    wire signed [W:0]    cosine = table_round(cosine16(exponent(twiddle_pos_in)));
    wire signed [W:0]    sine = -table_round(cosine16(exponent(twiddle_pos_in) + 5'd24));
    wire signed [KW-1:0] factor_1 = cosine;
    wire signed [KW-1:0] factor_2 = -(cosine + sine);
    wire signed [KW-1:0] factor_3 = sine - cosine;

    reg [W:0]          twiddle_xy;
    reg [W-1:0]        twiddle_xs;
    reg [W-1:0]        twiddle_ys;
    reg [3*DIGITS-1:0] digits_1;
    reg [3*DIGITS-1:0] digits_2;
    reg [3*DIGITS-1:0] digits_3;
    reg [3:0]          twiddle_tag;
    reg [4:0]          twiddle_pos;
    integer d;

    always @(posedge gated_clk) begin
        twiddle_xy <= twiddle_xy_next;
        twiddle_xs <= twiddle_x;
        twiddle_ys <= twiddle_y;
        for (d = 0; d < DIGITS; d = d + 1) begin
            digits_1[3*d +: 3] <= booth_digit(factor_1, d);
            digits_2[3*d +: 3] <= booth_digit(factor_2, d);
            digits_3[3*d +: 3] <= booth_digit(factor_3, d);
        end
        twiddle_pos <= twiddle_pos_in;
    end

    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            twiddle_tag <= 4'd0;
        end else begin
            twiddle_tag <= result_tag[11:8];
        end
    end

    // radix-4 rows with their top bit flipped, the negative digits add one at the row's lsb
    wire [W+1:0] xy_one = {twiddle_xy[W], twiddle_xy};
    wire [W+1:0] xy_two = {twiddle_xy, 1'b0};
    wire [W:0]   xs_one = {twiddle_xs[W-1], twiddle_xs};
    wire [W:0]   xs_two = {twiddle_xs, 1'b0};
    wire [W:0]   ys_one = {twiddle_ys[W-1], twiddle_ys};
    wire [W:0]   ys_two = {twiddle_ys, 1'b0};

    reg [PW-1:0] product_1;
    reg [PW-1:0] product_2;
    reg [PW-1:0] product_3;
    reg [W+1:0]  row_1;
    reg [W:0]    row_2;
    reg [W:0]    row_3;

    always @(*) begin
        product_1 = K1_BIAS;
        product_2 = K2_BIAS;
        product_3 = K2_BIAS;
        for (d = 0; d < DIGITS; d = d + 1) begin
            row_1 = ({W+2{digits_1[3*d]}} & xy_one) | ({W+2{digits_1[3*d+1]}} & xy_two);
            row_1 = row_1 ^ {~digits_1[3*d+2], {W+1{digits_1[3*d+2]}}};
            row_2 = ({W+1{digits_2[3*d]}} & ys_one) | ({W+1{digits_2[3*d+1]}} & ys_two);
            row_2 = row_2 ^ {~digits_2[3*d+2], {W{digits_2[3*d+2]}}};
            row_3 = ({W+1{digits_3[3*d]}} & xs_one) | ({W+1{digits_3[3*d+1]}} & xs_two);
            row_3 = row_3 ^ {~digits_3[3*d+2], {W{digits_3[3*d+2]}}};
            product_1 = product_1 + ({{PW-W-2{1'b0}}, row_1} << (2 * d)) + ({{PW-1{1'b0}}, digits_1[3*d+2]} << (2 * d));
            product_2 = product_2 + ({{PW-W-1{1'b0}}, row_2} << (2 * d)) + ({{PW-1{1'b0}}, digits_2[3*d+2]} << (2 * d));
            product_3 = product_3 + ({{PW-W-1{1'b0}}, row_3} << (2 * d)) + ({{PW-1{1'b0}}, digits_3[3*d+2]} << (2 * d));
        end
    end

    reg [PW-1:0] part_1;
    reg [PW-1:0] part_2;
    reg [PW-1:0] part_3;
    reg [3:0]    product_tag;
    reg [4:0]    product_pos;

    always @(posedge gated_clk) begin
        part_1 <= product_1;
        part_2 <= product_2;
        part_3 <= product_3;
        product_pos <= twiddle_pos;
    end

    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            product_tag <= 4'd0;
        end else begin
            product_tag <= twiddle_tag;
        end
    end

    wire [PW-1:0] twiddle_sum_re = part_1 + part_2;
    wire [PW-1:0] twiddle_sum_im = part_1 + part_3;
    wire [W:0]    twiddle_rounded_re = twiddle_sum_re[PW-1:W-1];
    wire [W:0]    twiddle_rounded_im = twiddle_sum_im[PW-1:W-1];
    wire twiddle_wrap = (twiddle_rounded_re[W] ^ twiddle_rounded_re[W-1])
                      | (twiddle_rounded_im[W] ^ twiddle_rounded_im[W-1]);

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
