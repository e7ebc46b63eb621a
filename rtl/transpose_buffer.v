module transpose_buffer #(
    parameter W = 16
) (
    input  wire         clk,
    input  wire         rst_n,

    input  wire         write_buffer,
    input  wire         in_valid,
    input  wire         in_first,
    input  wire         in_last,
    input  wire [4:0]   in_bin,
    input  wire [W-1:0] in_re,
    input  wire [W-1:0] in_im,
    output reg          write_done,

    input  wire         read_start,
    input  wire         read_buffer,
    input  wire [1:0]   read_kind,
    output wire         read_busy,
    output wire         out_valid,
    output wire         out_first,
    output wire         out_last,
    output wire [W-1:0] out_re,
    output wire [W-1:0] out_im,
    output reg          out_inverse,
    output reg          out_halve,
    output reg  [3:0]   out_shift,

    input  wire [8:0]   mask_count,
    input  wire [3:0]   template_norm,
    input  wire [3:0]   spectrum_norm,
    output wire [7:0]   mask_product_shift,
    output wire [7:0]   template_product_shift,
    output reg  [7:0]   tile_ec,
    output wire [7:0]   tile_ee,

    input  wire         mbist_en,
    input  wire [3:0]   mbist_men,
    input  wire         mbist_wen,
    input  wire         mbist_ren,
    input  wire [8:0]   mbist_addr,
    input  wire [31:0]  mbist_din,
    input  wire [31:0]  mbist_bm,
    output wire [31:0]  tr_rdata
);

    // write side
    reg         write_target;
    reg  [4:0]  write_row;
    reg  [4:0]  write_point;
    reg  [W-2:0] magnitude;
    reg  [3:0]  shift_a;
    reg  [3:0]  shift_b;

    wire        write_now_buffer = in_first ? write_buffer : write_target;
    wire [4:0]  write_now_row = in_first ? 5'd0 : write_row;
    wire [4:0]  write_now_point = in_first ? 5'd0 : write_point;
    wire [8:0]  write_address = {write_now_row[3:0], in_bin};
    wire [31:0] write_word = {{(16-W){in_im[W-1]}}, in_im, {(16-W){in_re[W-1]}}, in_re};

    // one's complement magnitude is enough to find the leading bit
    wire [W-2:0] re_magnitude = in_re[W-2:0] ^ {(W-1){in_re[W-1]}};
    wire [W-2:0] im_magnitude = in_im[W-2:0] ^ {(W-1){in_im[W-1]}};
    wire [W-2:0] pass_magnitude = (in_first ? {(W-1){1'b0}} : magnitude) | re_magnitude | im_magnitude;

    function [3:0] headroom;
        input [W-2:0] value;
        integer bit_index;
        reg found;
        begin
            headroom = 4'd0;
            found = 1'b0;
            for (bit_index = W - 2; bit_index >= 0; bit_index = bit_index - 1) begin
                if (!found && !value[bit_index]) begin
                    headroom = headroom + 4'd1;
                end else begin
                    found = 1'b1;
                end
            end
        end
    endfunction

    // keep one guard bit for the rotations of the next pass
    wire [3:0]  pass_headroom = headroom(pass_magnitude);
    wire [3:0]  pass_shift = (pass_headroom == 4'd0) ? 4'd0 : pass_headroom - 4'd1;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_target <= 1'b0;
            write_row    <= 5'd0;
            write_point  <= 5'd0;
            write_done   <= 1'b0;
            magnitude    <= {(W-1){1'b0}};
            shift_a      <= 4'd0;
            shift_b      <= 4'd0;
        end else begin
            write_done <= in_valid & in_last;
            if (in_valid) begin
                write_target <= write_now_buffer;
                write_point  <= write_now_point + 5'd1;
                magnitude    <= pass_magnitude;
                if (write_now_point == 5'd31) begin
                    write_row <= write_now_row + 5'd1;
                end else begin
                    write_row <= write_now_row;
                end
                if (in_last & ~write_now_buffer) begin
                    shift_a <= pass_shift;
                end
                if (in_last & write_now_buffer) begin
                    shift_b <= pass_shift;
                end
            end
        end
    end

    localparam [1:0] KIND_FORWARD   = 2'd0;
    localparam [1:0] KIND_MASK      = 2'd1;
    localparam [1:0] KIND_CORRELATE = 2'd2;
    localparam [1:0] KIND_TEMPLATE  = 2'd3;

    // read side, the inverse passes read only the 16 rows of new offsets
    wire        read_inverse = (read_kind == KIND_MASK) | (read_kind == KIND_CORRELATE);
    wire [3:0]  read_norm = read_buffer ? shift_b : shift_a;

    reg         read_active;
    reg         read_target;
    reg         read_length;
    reg  [4:0]  read_column;
    reg  [4:0]  read_point;
    reg  [2:0]  flow_valid;
    reg  [2:0]  flow_first;
    reg  [2:0]  flow_last;
    reg  [1:0]  flow_macro_1;
    reg  [1:0]  flow_macro_2;
    reg  [1:0]  flow_macro_3;
    reg         pass_inverse;
    reg         pass_halve;
    reg  [3:0]  pass_shift_next;

    wire        read_final = read_active & (read_point == 5'd31) & (read_column == (read_length ? 5'd15 : 5'd31));
    wire [8:0]  read_address = {read_point[3:0], read_column};

    assign read_busy = read_active;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_active <= 1'b0;
            read_target <= 1'b0;
            read_length <= 1'b0;
            read_column <= 5'd0;
            read_point  <= 5'd0;
        end else if (read_start) begin
            read_active <= 1'b1;
            read_target <= read_buffer;
            read_length <= read_inverse;
            read_column <= 5'd0;
            read_point  <= 5'd0;
        end else if (read_active) begin
            read_point <= read_point + 5'd1;
            if (read_point == 5'd31) begin
                read_column <= read_column + 5'd1;
            end
            if (read_final) begin
                read_active <= 1'b0;
            end
        end
    end

    // pass settings change with the first point of the pass, because the
    // previous pass may still be in the read pipeline when this one starts
    always @(posedge clk) begin
        if (read_start) begin
            pass_inverse    <= read_inverse;
            pass_halve      <= (read_kind != KIND_MASK);
            pass_shift_next <= (read_kind == KIND_MASK) ? 4'd0 : read_norm;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_inverse <= 1'b0;
            out_halve   <= 1'b0;
            out_shift   <= 4'd0;
        end else if (flow_first[1]) begin
            out_inverse <= pass_inverse;
            out_halve   <= pass_halve;
            out_shift   <= pass_shift_next;
        end
    end

    // pass exponents, all signed
    localparam integer STORE_SCALE = (W > 15) ? W - 15 : 0;
    localparam [7:0]   TEMPLATE_BASE = 20 - W + STORE_SCALE - 1;
    localparam [7:0]   SPECTRUM_BASE = 19 - W;

    reg  [7:0]  exp_t;
    reg  [7:0]  exp_m;
    reg  [7:0]  exp_z;
    reg  [7:0]  mask_shift;

    wire [8:0]  count_less = mask_count - 9'd1;
    reg  [3:0]  count_log;

    always @(*) begin
        if (mask_count == 9'd0) begin
            count_log = 4'd0;
        end else if (count_less[8]) begin
            count_log = 4'd9;
        end else if (count_less[7]) begin
            count_log = 4'd8;
        end else if (count_less[6]) begin
            count_log = 4'd7;
        end else if (count_less[5]) begin
            count_log = 4'd6;
        end else if (count_less[4]) begin
            count_log = 4'd5;
        end else if (count_less[3]) begin
            count_log = 4'd4;
        end else if (count_less[2]) begin
            count_log = 4'd3;
        end else if (count_less[1]) begin
            count_log = 4'd2;
        end else if (count_less[0]) begin
            count_log = 4'd1;
        end else begin
            count_log = 4'd0;
        end
    end

    wire [7:0]  read_norm_wide = {4'd0, read_norm};
    wire [7:0]  template_exp = TEMPLATE_BASE - read_norm_wide;
    wire [7:0]  spectrum_exp = SPECTRUM_BASE - read_norm_wide;

    assign template_product_shift = 8'd15 - {4'd0, spectrum_norm} - {4'd0, template_norm};
    assign mask_product_shift     = mask_shift;
    assign tile_ee                = {3'd0, count_log, 1'b0} - 8'd2;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            exp_t      <= 8'd0;
            exp_m      <= 8'd0;
            exp_z      <= 8'd0;
            mask_shift <= 8'd0;
            tile_ec    <= 8'd0;
        end else if (read_start) begin
            if (read_kind == KIND_TEMPLATE) begin
                exp_t <= template_exp;
                exp_m <= template_exp - 8'd4;
            end
            if (read_kind == KIND_FORWARD) begin
                exp_z      <= spectrum_exp;
                mask_shift <= {4'd0, count_log} + SPECTRUM_BASE - spectrum_exp - exp_m;
            end
            if (read_kind == KIND_CORRELATE) begin
                tile_ec <= exp_z + exp_t + template_product_shift - read_norm_wide;
            end
        end
    end

    // macro pin registers, one set per buffer
    reg  [1:0]  pin_men_a;
    reg  [1:0]  pin_men_b;
    reg         pin_wen_a;
    reg         pin_wen_b;
    reg         pin_ren_a;
    reg         pin_ren_b;
    reg  [8:0]  pin_addr_a;
    reg  [8:0]  pin_addr_b;
    reg  [31:0] pin_din_a;
    reg  [31:0] pin_din_b;

    wire        write_a = in_valid & ~write_now_buffer;
    wire        write_b = in_valid & write_now_buffer;
    wire        read_a = read_active & ~read_target & ~write_a;
    wire        read_b = read_active & read_target & ~write_b;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pin_men_a <= 2'b00;
            pin_men_b <= 2'b00;
            pin_wen_a <= 1'b0;
            pin_wen_b <= 1'b0;
            pin_ren_a <= 1'b0;
            pin_ren_b <= 1'b0;
        end else begin
            pin_men_a <= {(write_a & write_now_row[4]) | (read_a & read_point[4]), (write_a & ~write_now_row[4]) | (read_a & ~read_point[4])};
            pin_men_b <= {(write_b & write_now_row[4]) | (read_b & read_point[4]), (write_b & ~write_now_row[4]) | (read_b & ~read_point[4])};
            pin_wen_a <= write_a;
            pin_wen_b <= write_b;
            pin_ren_a <= read_a;
            pin_ren_b <= read_b;
        end
    end

    always @(posedge clk) begin
        pin_addr_a <= write_a ? write_address : read_address;
        pin_addr_b <= write_b ? write_address : read_address;
        pin_din_a  <= write_word;
        pin_din_b  <= write_word;
    end

    // macros
    wire [31:0] dout0;
    wire [31:0] dout1;
    wire [31:0] dout2;
    wire [31:0] dout3;

    sram_512x32 u_tr0 (
        .clk       (clk),
        .men       (pin_men_a[0]),
        .wen       (pin_wen_a),
        .ren       (pin_ren_a),
        .addr      (pin_addr_a),
        .din       (pin_din_a),
        .dout      (dout0),
        .bist_en   (mbist_en),
        .bist_men  (mbist_men[0]),
        .bist_wen  (mbist_wen),
        .bist_ren  (mbist_ren),
        .bist_addr (mbist_addr),
        .bist_din  (mbist_din),
        .bist_bm   (mbist_bm)
    );

    sram_512x32 u_tr1 (
        .clk       (clk),
        .men       (pin_men_a[1]),
        .wen       (pin_wen_a),
        .ren       (pin_ren_a),
        .addr      (pin_addr_a),
        .din       (pin_din_a),
        .dout      (dout1),
        .bist_en   (mbist_en),
        .bist_men  (mbist_men[1]),
        .bist_wen  (mbist_wen),
        .bist_ren  (mbist_ren),
        .bist_addr (mbist_addr),
        .bist_din  (mbist_din),
        .bist_bm   (mbist_bm)
    );

    sram_512x32 u_tr2 (
        .clk       (clk),
        .men       (pin_men_b[0]),
        .wen       (pin_wen_b),
        .ren       (pin_ren_b),
        .addr      (pin_addr_b),
        .din       (pin_din_b),
        .dout      (dout2),
        .bist_en   (mbist_en),
        .bist_men  (mbist_men[2]),
        .bist_wen  (mbist_wen),
        .bist_ren  (mbist_ren),
        .bist_addr (mbist_addr),
        .bist_din  (mbist_din),
        .bist_bm   (mbist_bm)
    );

    sram_512x32 u_tr3 (
        .clk       (clk),
        .men       (pin_men_b[1]),
        .wen       (pin_wen_b),
        .ren       (pin_ren_b),
        .addr      (pin_addr_b),
        .din       (pin_din_b),
        .dout      (dout3),
        .bist_en   (mbist_en),
        .bist_men  (mbist_men[3]),
        .bist_wen  (mbist_wen),
        .bist_ren  (mbist_ren),
        .bist_addr (mbist_addr),
        .bist_din  (mbist_din),
        .bist_bm   (mbist_bm)
    );

    // read registers load in every cycle, the macro holds its last read
    reg  [31:0] read_word0;
    reg  [31:0] read_word1;
    reg  [31:0] read_word2;
    reg  [31:0] read_word3;

    always @(posedge clk) begin
        read_word0 <= dout0;
        read_word1 <= dout1;
        read_word2 <= dout2;
        read_word3 <= dout3;
    end

    // read stream flags follow the address by three cycles

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            flow_valid <= 3'd0;
        end else begin
            flow_valid <= {flow_valid[1:0], read_active};
        end
    end

    always @(posedge clk) begin
        flow_first   <= {flow_first[1:0], read_active & (read_point == 5'd0) & (read_column == 5'd0)};
        flow_last    <= {flow_last[1:0], read_final};
        flow_macro_1 <= {read_target, read_point[4]};
        flow_macro_2 <= flow_macro_1;
        flow_macro_3 <= flow_macro_2;
    end

    // test reads share the functional read mux, and these flops have no
    // reset because the unit is held in reset for the whole memory test
    reg  [1:0]  test_macro_1;
    reg  [1:0]  test_macro_2;

    always @(posedge clk) begin
        if (mbist_ren & (|mbist_men)) begin
            test_macro_1 <= {mbist_men[3] | mbist_men[2], mbist_men[3] | mbist_men[1]};
        end
        test_macro_2 <= test_macro_1;
    end

    wire [1:0]  mux_select = mbist_en ? test_macro_2 : flow_macro_3;
    reg  [31:0] mux_word;

    always @(*) begin
        case (mux_select)
            2'd0:    mux_word = read_word0;
            2'd1:    mux_word = read_word1;
            2'd2:    mux_word = read_word2;
            default: mux_word = read_word3;
        endcase
    end

    assign tr_rdata  = mux_word;
    assign out_valid = flow_valid[2];
    assign out_first = flow_first[2];
    assign out_last  = flow_last[2];
    assign out_re    = mux_word[W-1:0];
    assign out_im    = mux_word[W+15:16];

endmodule
