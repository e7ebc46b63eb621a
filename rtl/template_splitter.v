module template_splitter #(
    parameter W = 16
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         start,
    input  wire         flush,
    output reg          done,
    output reg  [3:0]   template_norm,
    output reg          split_active,
    output reg  [1:0]   split_ms_ren,
    output reg  [8:0]   split_ms_addr0,
    output reg  [8:0]   split_ms_addr1,
    output reg  [1:0]   split_ts_wen,
    output reg  [8:0]   split_ts_addr,
    output reg  [63:0]  split_ts_wdata,
    input  wire [31:0]  ms0_rdata,
    input  wire [31:0]  ms1_rdata
);

    localparam HALVINGS = (W > 15) ? W - 15 : 0;
    localparam LAST_STEP = 11'd1028;

    // step k issues read request k, whose data returns in step k + 3
    reg  [10:0] step;
    wire [10:0] request = step;
    wire [10:0] returned = step - 11'd3;

    // ms0 reads G0(j) on even requests and H0(j) on odd ones, ms1 one request later
    wire        ms0_request = (request <= 11'd1023);
    wire [8:0]  ms0_bin = request[9:1];
    wire        ms1_request = (request >= 11'd1) & (request <= 11'd1024);
    wire [10:0] ms1_index = request - 11'd1;
    wire [8:0]  ms1_bin = ms1_index[9:1];

    wire [8:0]  ms0_mirror = {4'd0 - ms0_bin[8:5], 5'd0 - ms0_bin[4:0]};
    wire [8:0]  ms1_mirror = {~ms1_bin[8:5], 5'd0 - ms1_bin[4:0]};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            step         <= 11'd0;
            split_active <= 1'b0;
            split_ms_ren <= 2'd0;
            done         <= 1'b0;
        end else if (flush) begin
            step         <= 11'd0;
            split_active <= 1'b0;
            split_ms_ren <= 2'd0;
            done         <= 1'b0;
        end else begin
            done <= split_active & (step == LAST_STEP);
            if (start) begin
                split_active <= 1'b1;
                step         <= 11'd0;
            end else if (split_active) begin
                split_active <= (step != LAST_STEP);
                step         <= step + 11'd1;
            end
            split_ms_ren[0] <= split_active & ms0_request;
            split_ms_ren[1] <= split_active & ms1_request;
        end
    end

    always @(posedge clk) begin
        split_ms_addr0 <= request[0] ? ms0_mirror : ms0_bin;
        split_ms_addr1 <= ms1_index[0] ? ms1_mirror : ms1_bin;
    end

    // returned data: odd steps pair lane 0, even steps pair lane 1
    wire        returned_odd = returned[0];
    wire        lane0_pair = split_active & returned_odd & (returned >= 11'd1) & (returned <= 11'd1023);
    wire        lane1_pair = split_active & ~returned_odd & (returned >= 11'd2) & (returned <= 11'd1024);
    wire [10:0] lane1_index = returned - 11'd2;
    wire [8:0]  pair_bin = returned_odd ? returned[9:1] : lane1_index[9:1];

    reg  [31:0] g_word;

    always @(posedge clk) begin
        g_word <= returned_odd ? ms1_rdata : ms0_rdata;
    end

    wire [31:0] h_word = returned_odd ? ms0_rdata : ms1_rdata;

    wire signed [W-1:0] g_re = g_word[W-1:0];
    wire signed [W-1:0] g_im = g_word[W+15:16];
    wire signed [W-1:0] h_re = h_word[W-1:0];
    wire signed [W-1:0] h_im = h_word[W+15:16];

    // conjugate symmetry split
    wire signed [W:0]   t_re = g_re + h_re;
    wire signed [W:0]   t_im = h_im - g_im;
    wire signed [W:0]   m_re = g_im + h_im;
    wire signed [W:0]   m_im = g_re - h_re;

    // a 16-bit word takes W + 1 bits after one halving at W = 16
    wire signed [W:0]   t_re_half = (HALVINGS > 0) ? ((t_re >>> 1) | (t_re & 1)) : t_re;
    wire signed [W:0]   t_im_half = (HALVINGS > 0) ? ((t_im >>> 1) | (t_im & 1)) : t_im;
    wire signed [W:0]   m_re_half = (HALVINGS > 0) ? ((m_re >>> 1) | (m_re & 1)) : m_re;
    wire signed [W:0]   m_im_half = (HALVINGS > 0) ? ((m_im >>> 1) | (m_im & 1)) : m_im;
    wire signed [15:0]  t_re_store = t_re_half;
    wire signed [15:0]  t_im_store = t_im_half;
    wire signed [15:0]  m_re_part = m_re_half;
    wire signed [15:0]  m_im_part = m_im_half;

    // the template mean would bring the tile mean into c
    wire        dc_bin = returned_odd & (pair_bin == 9'd0);

    wire [15:0] t_re_part = dc_bin ? 16'd0 : t_re_store;
    wire [15:0] t_im_part = dc_bin ? 16'd0 : t_im_store;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            split_ts_wen <= 2'd0;
        end else if (flush) begin
            split_ts_wen <= 2'd0;
        end else begin
            split_ts_wen <= {lane1_pair, lane0_pair};
        end
    end

    always @(posedge clk) begin
        split_ts_addr  <= pair_bin;
        split_ts_wdata <= {m_im_part, m_re_part, t_im_part, t_re_part};
    end

    // norm of the stored conj(T)
    reg  [15:0] code_or;

    wire [15:0] t_re_code = t_re_part ^ {16{t_re_part[15]}};
    wire [15:0] t_im_code = t_im_part ^ {16{t_im_part[15]}};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            code_or       <= 16'd0;
            template_norm <= 4'd0;
        end else begin
            if (start) begin
                code_or <= 16'd0;
            end else if (lane0_pair | lane1_pair) begin
                code_or <= code_or | t_re_code | t_im_code;
            end
            template_norm <= norm_of(code_or);
        end
    end

    function [3:0] norm_of;
        input [15:0] code;
        integer bit_index;
        integer length;
        begin
            length = 0;
            for (bit_index = 0; bit_index < 16; bit_index = bit_index + 1) begin
                if (code[bit_index]) begin
                    length = bit_index + 1;
                end
            end
            if (length >= 14) begin
                norm_of = 4'd0;
            end else begin
                norm_of = 14 - length;
            end
        end
    endfunction

endmodule
