module spectrum_multiplier #(
    parameter W = 16
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         in_valid,
    input  wire         in_first,
    input  wire         in_last,
    input  wire [4:0]   in_bin,
    input  wire [W-1:0] in_re,
    input  wire [W-1:0] in_im,
    input  wire         store_start,
    input  wire         store_mask,
    input  wire         product_start,
    input  wire [7:0]   mask_shift,
    input  wire [7:0]   template_shift,
    output reg  [3:0]   spectrum_norm,
    output wire         busy,
    output reg          out_valid,
    output reg          out_first,
    output reg          out_last,
    output reg  [W-1:0] out_re,
    output reg  [W-1:0] out_im,
    output reg          out_overflow,
    input  wire         split_active,
    input  wire [1:0]   split_ms_ren,
    input  wire [8:0]   split_ms_addr0,
    input  wire [8:0]   split_ms_addr1,
    input  wire [1:0]   split_ts_wen,
    input  wire [8:0]   split_ts_addr,
    input  wire [63:0]  split_ts_wdata,
    input  wire         mbist_en,
    input  wire [3:0]   mbist_men,
    input  wire         mbist_wen,
    input  wire         mbist_ren,
    input  wire [8:0]   mbist_addr,
    input  wire [63:0]  mbist_din,
    input  wire [63:0]  mbist_bm,
    output reg  [31:0]  ms0_rdata,
    output reg  [31:0]  ms1_rdata,
    output reg  [63:0]  ts0_rdata,
    output reg  [63:0]  ts1_rdata
);

    localparam PW = W + 18;
    localparam SHIFT_MAX = W + 17;
    localparam EXTEND = W - 3;
    localparam TW = PW + EXTEND;

    // store pass
    reg         store_armed;
    reg         storing;
    reg         readback;
    reg  [9:0]  point_count;
    reg  [W-1:0] code_or;

    wire        take_first = in_valid & in_first & store_armed;
    wire        take = take_first | (in_valid & storing);
    wire [9:0]  write_index = take_first ? 10'd0 : point_count;
    wire [8:0]  write_addr = {write_index[9:6], in_bin};
    wire        write_parity = write_index[5];
    wire        column_done = take & readback & (write_index[4:0] == 5'd31);

    wire [W-1:0] re_code = in_re ^ {W{in_re[W-1]}};
    wire [W-1:0] im_code = in_im ^ {W{in_im[W-1]}};
    wire        dc_bin = (write_index[9:5] == 5'd0) & (in_bin == 5'd0);
    wire signed [15:0] re_word = $signed(in_re);
    wire signed [15:0] im_word = $signed(in_im);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            store_armed <= 1'b0;
            storing     <= 1'b0;
            readback    <= 1'b0;
            point_count <= 10'd0;
            code_or     <= {W{1'b0}};
        end else begin
            if (store_start) begin
                store_armed <= 1'b1;
                readback    <= store_mask;
                code_or     <= {W{1'b0}};
            end else if (take_first) begin
                store_armed <= 1'b0;
            end
            if (take) begin
                storing     <= ~in_last;
                point_count <= write_index + 10'd1;
                if (!dc_bin) begin
                    code_or <= code_or | re_code | im_code;
                end
            end
        end
    end

    // norm of the stored spectrum
    function [3:0] norm_of;
        input [W-1:0] code;
        integer bit_index;
        integer length;
        begin
            length = 0;
            for (bit_index = 0; bit_index < W; bit_index = bit_index + 1) begin
                if (code[bit_index]) begin
                    length = bit_index + 1;
                end
            end
            if (length >= W - 2) begin
                norm_of = 4'd0;
            end else begin
                norm_of = W - 2 - length;
            end
        end
    endfunction

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            spectrum_norm <= 4'd0;
        end else begin
            spectrum_norm <= norm_of(code_or);
        end
    end

    // read sequencing
    reg         read_active;
    reg         read_all;
    reg  [4:0]  read_kx;
    reg  [4:0]  read_ky;
    reg         mask_mode;

    wire        read_end = read_all ? ({read_kx, read_ky} == 10'd1023) : (read_ky == 5'd31);
    wire [8:0]  read_addr = {read_kx[4:1], read_ky};
    wire        read_parity = read_kx[0];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_active <= 1'b0;
            read_all    <= 1'b0;
            read_kx     <= 5'd0;
            read_ky     <= 5'd0;
            mask_mode   <= 1'b0;
        end else begin
            if (store_start) begin
                mask_mode <= 1'b1;
            end else if (product_start) begin
                mask_mode <= 1'b0;
            end
            if (product_start) begin
                read_active <= 1'b1;
                read_all    <= 1'b1;
                read_kx     <= 5'd0;
                read_ky     <= 5'd0;
            end else if (column_done) begin
                read_active <= 1'b1;
                read_all    <= 1'b0;
                read_kx     <= write_index[9:5];
                read_ky     <= 5'd0;
            end else if (read_active) begin
                read_active <= ~read_end;
                {read_kx, read_ky} <= {read_kx, read_ky} + 10'd1;
            end
        end
    end

    // macro input registers
    reg         ms0_men;
    reg         ms0_wen;
    reg         ms0_ren;
    reg  [8:0]  ms0_addr;
    reg         ms1_men;
    reg         ms1_wen;
    reg         ms1_ren;
    reg  [8:0]  ms1_addr;
    reg  [31:0] ms_din;
    reg         ts0_ren;
    reg         ts1_ren;
    reg  [8:0]  ts_addr;

    wire        ms0_write = take & ~write_parity;
    wire        ms1_write = take & write_parity;
    wire        ms0_read = read_active & ~read_parity;
    wire        ms1_read = read_active & read_parity;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ms0_men <= 1'b0;
            ms0_wen <= 1'b0;
            ms0_ren <= 1'b0;
            ms1_men <= 1'b0;
            ms1_wen <= 1'b0;
            ms1_ren <= 1'b0;
            ts0_ren <= 1'b0;
            ts1_ren <= 1'b0;
        end else begin
            ms0_men <= ms0_write | ms0_read;
            ms0_wen <= ms0_write;
            ms0_ren <= ms0_read & ~ms0_write;
            ms1_men <= ms1_write | ms1_read;
            ms1_wen <= ms1_write;
            ms1_ren <= ms1_read & ~ms1_write;
            ts0_ren <= ms0_read;
            ts1_ren <= ms1_read;
        end
    end

    always @(posedge clk) begin
        ms0_addr <= ms0_write ? write_addr : read_addr;
        ms1_addr <= ms1_write ? write_addr : read_addr;
        ms_din   <= {im_word, re_word};
        ts_addr  <= read_addr;
    end

    // split port takes the macros while the splitter runs
    wire        ms0_men_pin = split_active ? split_ms_ren[0] : ms0_men;
    wire        ms0_wen_pin = split_active ? 1'b0 : ms0_wen;
    wire        ms0_ren_pin = split_active ? split_ms_ren[0] : ms0_ren;
    wire [8:0]  ms0_addr_pin = split_active ? split_ms_addr0 : ms0_addr;
    wire        ms1_men_pin = split_active ? split_ms_ren[1] : ms1_men;
    wire        ms1_wen_pin = split_active ? 1'b0 : ms1_wen;
    wire        ms1_ren_pin = split_active ? split_ms_ren[1] : ms1_ren;
    wire [8:0]  ms1_addr_pin = split_active ? split_ms_addr1 : ms1_addr;
    wire        ts0_men_pin = split_active ? split_ts_wen[0] : ts0_ren;
    wire        ts0_wen_pin = split_active & split_ts_wen[0];
    wire        ts0_ren_pin = ~split_active & ts0_ren;
    wire        ts1_men_pin = split_active ? split_ts_wen[1] : ts1_ren;
    wire        ts1_wen_pin = split_active & split_ts_wen[1];
    wire        ts1_ren_pin = ~split_active & ts1_ren;
    wire [8:0]  ts_addr_pin = split_active ? split_ts_addr : ts_addr;

    // stores
    wire [31:0] ms0_dout;
    wire [31:0] ms1_dout;
    wire [63:0] ts0_dout;
    wire [63:0] ts1_dout;

    sram_512x32 u_ms0 (
        .clk       (clk),
        .men       (ms0_men_pin),
        .wen       (ms0_wen_pin),
        .ren       (ms0_ren_pin),
        .addr      (ms0_addr_pin),
        .din       (ms_din),
        .dout      (ms0_dout),
        .bist_en   (mbist_en),
        .bist_men  (mbist_men[0]),
        .bist_wen  (mbist_wen),
        .bist_ren  (mbist_ren),
        .bist_addr (mbist_addr),
        .bist_din  (mbist_din[31:0]),
        .bist_bm   (mbist_bm[31:0])
    );

    sram_512x32 u_ms1 (
        .clk       (clk),
        .men       (ms1_men_pin),
        .wen       (ms1_wen_pin),
        .ren       (ms1_ren_pin),
        .addr      (ms1_addr_pin),
        .din       (ms_din),
        .dout      (ms1_dout),
        .bist_en   (mbist_en),
        .bist_men  (mbist_men[1]),
        .bist_wen  (mbist_wen),
        .bist_ren  (mbist_ren),
        .bist_addr (mbist_addr),
        .bist_din  (mbist_din[31:0]),
        .bist_bm   (mbist_bm[31:0])
    );

    sram_512x64 u_ts0 (
        .clk       (clk),
        .men       (ts0_men_pin),
        .wen       (ts0_wen_pin),
        .ren       (ts0_ren_pin),
        .addr      (ts_addr_pin),
        .din       (split_ts_wdata),
        .dout      (ts0_dout),
        .bist_en   (mbist_en),
        .bist_men  (mbist_men[2]),
        .bist_wen  (mbist_wen),
        .bist_ren  (mbist_ren),
        .bist_addr (mbist_addr),
        .bist_din  (mbist_din),
        .bist_bm   (mbist_bm)
    );

    sram_512x64 u_ts1 (
        .clk       (clk),
        .men       (ts1_men_pin),
        .wen       (ts1_wen_pin),
        .ren       (ts1_ren_pin),
        .addr      (ts_addr_pin),
        .din       (split_ts_wdata),
        .dout      (ts1_dout),
        .bist_en   (mbist_en),
        .bist_men  (mbist_men[3]),
        .bist_wen  (mbist_wen),
        .bist_ren  (mbist_ren),
        .bist_addr (mbist_addr),
        .bist_din  (mbist_din),
        .bist_bm   (mbist_bm)
    );

    // read registers, straight from the macro outputs
    always @(posedge clk) begin
        ms0_rdata <= ms0_dout;
        ms1_rdata <= ms1_dout;
        ts0_rdata <= ts0_dout;
        ts1_rdata <= ts1_dout;
    end

    // point tags through the read latency
    reg  [2:0]  tag_valid;
    reg  [2:0]  tag_first;
    reg  [2:0]  tag_last;
    reg  [2:0]  tag_parity;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tag_valid <= 3'd0;
        end else begin
            tag_valid <= {tag_valid[1:0], read_active};
        end
    end

    always @(posedge clk) begin
        tag_first  <= {tag_first[1:0], ({read_kx, read_ky} == 10'd0)};
        tag_last   <= {tag_last[1:0], ({read_kx, read_ky} == 10'd1023)};
        tag_parity <= {tag_parity[1:0], read_parity};
    end

    // radix-4 digit of three factor bits as {negative, two, one}
    function [2:0] booth_digit;
        input [2:0] bits;
        begin
            booth_digit[0] = bits[1] ^ bits[0];
            booth_digit[1] = (bits[2] & ~bits[1] & ~bits[0]) | (~bits[2] & bits[1] & bits[0]);
            booth_digit[2] = bits[2] & ~(bits[1] & bits[0]);
        end
    endfunction

    // offsets left by flipping the top bit of every row
    function [PW-1:0] booth_bias;
        input integer top;
        integer i;
        begin
            booth_bias = {PW{1'b0}};
            for (i = 0; i < 9; i = i + 1) begin
                booth_bias = booth_bias - ({{PW-1{1'b0}}, 1'b1} << (top + 2 * i));
            end
        end
    endfunction

    localparam [PW-1:0] BIAS_1 = booth_bias(W + 1);
    localparam [PW-1:0] BIAS_2 = booth_bias(W);

    // product shift of the pass
    reg  signed [7:0]  shift_b;
    reg  [5:0]         shift_d;
    reg  [PW-1:0]      round_value;
    reg  [PW-1:0]      keep_mask;

    wire signed [7:0]  shift_pass = mask_mode ? mask_shift : template_shift;
    wire signed [7:0]  shift_clamped = (shift_pass > SHIFT_MAX) ? SHIFT_MAX : shift_pass;

    // the rounding half at bit b-1 and every bit from b+W-1 up, as shifted constants
    wire [7:0] round_place = shift_b - 8'sd1;
    wire [7:0] keep_place = shift_b + W - 1;

    always @(posedge clk) begin
        shift_b <= shift_clamped;
        shift_d <= shift_b + EXTEND;
        round_value <= (shift_b > 0) ? ({{PW-1{1'b0}}, 1'b1} << round_place) : {PW{1'b0}};
        keep_mask <= {PW{1'b1}} << keep_place;
    end

    // stage 1: operands and pre-adds
    // the factor word has its own one-hot select, to keep the load on the parity flop low
    reg  [3:0]  factor_select;

    wire        mask_mode_next = store_start | (mask_mode & ~product_start);

    always @(posedge clk) begin
        factor_select[0] <= ~tag_parity[1] & ~mask_mode_next;
        factor_select[1] <= ~tag_parity[1] & mask_mode_next;
        factor_select[2] <= tag_parity[1] & ~mask_mode_next;
        factor_select[3] <= tag_parity[1] & mask_mode_next;
    end

    wire [31:0] z_word = tag_parity[2] ? ms1_rdata : ms0_rdata;
    wire [31:0] x_word = ({32{factor_select[0]}} & ts0_rdata[31:0]) | ({32{factor_select[1]}} & ts0_rdata[63:32])
                       | ({32{factor_select[2]}} & ts1_rdata[31:0]) | ({32{factor_select[3]}} & ts1_rdata[63:32]);

    wire signed [W-1:0] z_re = z_word[W-1:0];
    wire signed [W-1:0] z_im = z_word[W+15:16];
    wire signed [15:0]  x_re = x_word[15:0];
    wire signed [15:0]  x_im = x_word[31:16];

    reg                 s1_valid;
    reg                 s1_first;
    reg                 s1_last;
    reg  signed [W-1:0] s1_z_re;
    reg  signed [W-1:0] s1_z_im;
    reg  signed [W:0]   s1_z_sum;
    reg  signed [16:0]  s1_x_re;
    reg  signed [16:0]  s1_x_diff;
    reg  signed [16:0]  s1_x_sum;

    always @(posedge clk) begin
        s1_first  <= tag_first[2];
        s1_last   <= tag_last[2];
        s1_z_re   <= z_re;
        s1_z_im   <= z_im;
        s1_z_sum  <= z_re + z_im;
        s1_x_re   <= x_re;
        s1_x_diff <= x_im - x_re;
        s1_x_sum  <= x_re + x_im;
    end

    // stage 2: three products, the factor of stored spectrum taken in radix-4 digits
    reg [PW-1:0] product_1;
    reg [PW-1:0] product_2;
    reg [PW-1:0] product_3;
    reg [W+1:0]  row_1;
    reg [W:0]    row_2;
    reg [W:0]    row_3;
    reg [2:0]    digit_1;
    reg [2:0]    digit_2;
    reg [2:0]    digit_3;
    integer      d;

    wire [W+1:0] sum_one = {s1_z_sum[W], s1_z_sum};
    wire [W+1:0] sum_two = {s1_z_sum, 1'b0};
    wire [W:0]   re_one = {s1_z_re[W-1], s1_z_re};
    wire [W:0]   re_two = {s1_z_re, 1'b0};
    wire [W:0]   im_one = {s1_z_im[W-1], s1_z_im};
    wire [W:0]   im_two = {s1_z_im, 1'b0};
    wire [18:0]  factor_1 = {s1_x_re[16], s1_x_re, 1'b0};
    wire [18:0]  factor_2 = {s1_x_diff[16], s1_x_diff, 1'b0};
    wire [18:0]  factor_3 = {s1_x_sum[16], s1_x_sum, 1'b0};

    always @(*) begin
        product_1 = BIAS_1;
        product_2 = BIAS_2;
        product_3 = BIAS_2;
        for (d = 0; d < 9; d = d + 1) begin
            digit_1 = booth_digit(factor_1[2*d +: 3]);
            digit_2 = booth_digit(factor_2[2*d +: 3]);
            digit_3 = booth_digit(factor_3[2*d +: 3]);
            row_1 = ({W+2{digit_1[0]}} & sum_one) | ({W+2{digit_1[1]}} & sum_two);
            row_1 = row_1 ^ {~digit_1[2], {W+1{digit_1[2]}}};
            row_2 = ({W+1{digit_2[0]}} & re_one) | ({W+1{digit_2[1]}} & re_two);
            row_2 = row_2 ^ {~digit_2[2], {W{digit_2[2]}}};
            row_3 = ({W+1{digit_3[0]}} & im_one) | ({W+1{digit_3[1]}} & im_two);
            row_3 = row_3 ^ {~digit_3[2], {W{digit_3[2]}}};
            product_1 = product_1 + ({{PW-W-2{1'b0}}, row_1} << (2 * d)) + ({{PW-1{1'b0}}, digit_1[2]} << (2 * d));
            product_2 = product_2 + ({{PW-W-1{1'b0}}, row_2} << (2 * d)) + ({{PW-1{1'b0}}, digit_2[2]} << (2 * d));
            product_3 = product_3 + ({{PW-W-1{1'b0}}, row_3} << (2 * d)) + ({{PW-1{1'b0}}, digit_3[2]} << (2 * d));
        end
    end

    reg                 s2_valid;
    reg                 s2_first;
    reg                 s2_last;
    reg  [PW-1:0]       s2_k1;
    reg  [PW-1:0]       s2_k2;
    reg  [PW-1:0]       s2_k3;

    always @(posedge clk) begin
        s2_first <= s1_first;
        s2_last  <= s1_last;
        s2_k1    <= product_1;
        s2_k2    <= product_2;
        s2_k3    <= product_3;
    end

    // stage 3: real and imaginary sums with the rounding half
    reg                  s3_valid;
    reg                  s3_first;
    reg                  s3_last;
    reg  signed [PW-1:0] s3_re;
    reg  signed [PW-1:0] s3_im;

    always @(posedge clk) begin
        s3_first <= s2_first;
        s3_last  <= s2_last;
        s3_re    <= s2_k1 - s2_k3 + round_value;
        s3_im    <= s2_k1 + s2_k2 + round_value;
    end

    // stage 4: shift, wrap and overflow
    // the shifter takes its largest step first, so every step keeps only the bits that can still reach the output
    wire signed [TW-1:0] re_wide = {s3_re, {EXTEND{1'b0}}};
    wire signed [TW-1:0] im_wide = {s3_im, {EXTEND{1'b0}}};
    wire [W+30:0] re_step32 = shift_d[5] ? re_wide >>> 32 : re_wide;
    wire [W+30:0] im_step32 = shift_d[5] ? im_wide >>> 32 : im_wide;
    wire [W+14:0] re_step16 = shift_d[4] ? re_step32[W+30:16] : re_step32[W+14:0];
    wire [W+14:0] im_step16 = shift_d[4] ? im_step32[W+30:16] : im_step32[W+14:0];
    wire [W+6:0]  re_step8 = shift_d[3] ? re_step16[W+14:8] : re_step16[W+6:0];
    wire [W+6:0]  im_step8 = shift_d[3] ? im_step16[W+14:8] : im_step16[W+6:0];
    wire [W+2:0]  re_step4 = shift_d[2] ? re_step8[W+6:4] : re_step8[W+2:0];
    wire [W+2:0]  im_step4 = shift_d[2] ? im_step8[W+6:4] : im_step8[W+2:0];
    wire [W:0]    re_step2 = shift_d[1] ? re_step4[W+2:2] : re_step4[W:0];
    wire [W:0]    im_step2 = shift_d[1] ? im_step4[W+2:2] : im_step4[W:0];
    wire [W-1:0]  re_shifted = shift_d[0] ? re_step2[W:1] : re_step2[W-1:0];
    wire [W-1:0]  im_shifted = shift_d[0] ? im_step2[W:1] : im_step2[W-1:0];
    wire [PW-1:0]        re_code_sum = s3_re ^ {PW{s3_re[PW-1]}};
    wire [PW-1:0]        im_code_sum = s3_im ^ {PW{s3_im[PW-1]}};
    wire                 wrapped = |((re_code_sum | im_code_sum) & keep_mask);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s1_valid  <= 1'b0;
            s2_valid  <= 1'b0;
            s3_valid  <= 1'b0;
            out_valid <= 1'b0;
        end else begin
            s1_valid  <= tag_valid[2];
            s2_valid  <= s1_valid;
            s3_valid  <= s2_valid;
            out_valid <= s3_valid;
        end
    end

    always @(posedge clk) begin
        out_first    <= s3_first;
        out_last     <= s3_last;
        out_re       <= re_shifted[W-1:0];
        out_im       <= im_shifted[W-1:0];
        out_overflow <= wrapped;
    end

    assign busy = store_armed | storing | read_active | ms0_men | ms1_men | (|tag_valid)
                | s1_valid | s2_valid | s3_valid | out_valid;

endmodule
