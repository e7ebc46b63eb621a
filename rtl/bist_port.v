module bist_port (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_mode,

    input  wire        bist_en,
    input  wire [3:0]  bist_sel,
    input  wire [8:0]  bist_addr,
    input  wire [63:0] bist_din,
    input  wire [63:0] bist_bm,
    input  wire        bist_men,
    input  wire        bist_wen,
    input  wire        bist_ren,
    output reg  [63:0] bist_dout,

    output reg         mbist_en,
    output reg  [8:0]  mbist_men,
    output reg         mbist_wen,
    output reg         mbist_ren,
    output reg  [8:0]  mbist_addr,
    output reg  [63:0] mbist_din,
    output reg  [63:0] mbist_bm,

    input  wire [31:0] tr_rdata,
    input  wire [31:0] ms0_rdata,
    input  wire [31:0] ms1_rdata,
    input  wire [63:0] ts0_rdata,
    input  wire [63:0] ts1_rdata,
    input  wire [31:0] en_rdata,

    output wire        datapath_rst_n,
    output wire        bist_hold,
    output wire        bist_active
);

    localparam [1:0] STATE_FUNC  = 2'd0;
    localparam [1:0] STATE_ENTER = 2'd1;
    localparam [1:0] STATE_TEST  = 2'd2;
    localparam [1:0] STATE_EXIT  = 2'd3;

    reg  [1:0]  state;
    reg  [2:0]  count;
    reg         enable_seen;
    reg         datapath_run;
    reg         read_1;
    reg         read_2;
    reg         read_3;
    reg  [3:0]  select_1;
    reg  [3:0]  select_2;
    reg  [3:0]  select_3;
    reg  [63:0] read_word;

    wire        honour;
    wire [15:0] select_decode;

    // mode sequence
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            enable_seen  <= 1'b0;
            state        <= STATE_FUNC;
            count        <= 3'd0;
            mbist_en     <= 1'b0;
            datapath_run <= 1'b0;
        end else begin
            enable_seen <= bist_en;
            case (state)
                STATE_FUNC: begin
                    count <= 3'd0;
                    if (enable_seen) begin
                        state        <= STATE_ENTER;
                        datapath_run <= 1'b0;
                    end else begin
                        datapath_run <= 1'b1;
                    end
                end
                STATE_ENTER: begin
                    count <= count + 3'd1;
                    if (!enable_seen) begin
                        state <= STATE_EXIT;
                        count <= 3'd0;
                    end else begin
                        if (count == 3'd2) begin
                            mbist_en <= 1'b1;
                        end
                        if (count == 3'd5) begin
                            state <= STATE_TEST;
                        end
                    end
                end
                STATE_TEST: begin
                    count <= 3'd0;
                    if (!enable_seen) begin
                        state <= STATE_EXIT;
                    end
                end
                default: begin
                    count <= count + 3'd1;
                    if (count == 3'd1) begin
                        mbist_en <= 1'b0;
                    end
                    if (count == 3'd5) begin
                        state        <= STATE_FUNC;
                        datapath_run <= 1'b1;
                    end
                end
            endcase
        end
    end

    // the datapath is held in reset from entry until the macros are back in
    // functional use, so its own enables are low around every A_BIST_EN change
    assign datapath_rst_n = test_mode ? rst_n : datapath_run;
    assign bist_hold      = ~datapath_run;
    assign bist_active    = (state != STATE_FUNC);

    // test bus entry registers
    assign honour        = (state == STATE_TEST) & bist_en & bist_men;
    assign select_decode = 16'd1 << bist_sel;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mbist_men <= 9'd0;
            mbist_wen <= 1'b0;
            mbist_ren <= 1'b0;
            read_1    <= 1'b0;
            select_1  <= 4'd0;
        end else begin
            mbist_men <= {9{honour}} & select_decode[8:0];
            mbist_wen <= bist_wen;
            mbist_ren <= bist_ren;
            read_1    <= honour & bist_ren;
            select_1  <= bist_sel;
        end
    end

    // The macros read these only while A_BIST_EN is high, which is inside
    // the test states, so they load only from the mode's entry to its exit.
    always @(posedge clk) begin
        if (bist_active) begin
            mbist_addr <= bist_addr;
            mbist_din  <= bist_din;
            mbist_bm   <= bist_bm;
        end
    end

    // read-back, aligned with the store read registers
    always @(*) begin
        case (select_3)
            4'd0:    read_word = {32'd0, tr_rdata};
            4'd1:    read_word = {32'd0, tr_rdata};
            4'd2:    read_word = {32'd0, tr_rdata};
            4'd3:    read_word = {32'd0, tr_rdata};
            4'd4:    read_word = {32'd0, ms0_rdata};
            4'd5:    read_word = {32'd0, ms1_rdata};
            4'd6:    read_word = ts0_rdata;
            4'd7:    read_word = ts1_rdata;
            4'd8:    read_word = {32'd0, en_rdata};
            default: read_word = 64'd0;
        endcase
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_2    <= 1'b0;
            read_3    <= 1'b0;
            select_2  <= 4'd0;
            select_3  <= 4'd0;
            bist_dout <= 64'd0;
        end else begin
            read_2   <= read_1;
            read_3   <= read_2;
            select_2 <= select_1;
            select_3 <= select_2;
            if (read_3) begin
                bist_dout <= read_word;
            end
        end
    end

endmodule
