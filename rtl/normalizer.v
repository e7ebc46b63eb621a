module normalizer #(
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
    input  wire         mask_start,
    input  wire         template_start,
    input  wire [8:0]   mask_count,
    input  wire         flush,
    output wire         busy,
    output reg          pick_valid,
    output reg          pick_first,
    output reg          pick_last,
    output reg  [3:0]   pick_dy,
    output reg  [3:0]   pick_dx,
    output reg  [15:0]  pick_c,
    output reg  [15:0]  pick_energy,
    input  wire         read_en,
    input  wire [7:0]   read_addr,
    input  wire         mbist_en,
    input  wire         mbist_men,
    input  wire         mbist_wen,
    input  wire         mbist_ren,
    input  wire [7:0]   mbist_addr,
    input  wire [31:0]  mbist_din,
    input  wire [31:0]  mbist_bm,
    output reg  [31:0]  en_rdata
);

    localparam DROP = 2 * W - 20;
    localparam DW = 2 * W + 2;

    // pass state
    reg         armed;
    reg         active;
    reg         energy_pass;
    reg  [3:0]  transform;
    reg  [4:0]  position;

    wire        take_first = in_valid & in_first & armed;
    wire        take = take_first | (in_valid & active);
    wire [3:0]  dy = take_first ? 4'd0 : transform;
    wire        offset = take & ~in_bin[4];
    wire [7:0]  offset_addr = {dy, in_bin[3:0]};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            armed       <= 1'b0;
            active      <= 1'b0;
            energy_pass <= 1'b0;
            transform   <= 4'd0;
            position    <= 5'd0;
        end else if (flush) begin
            armed       <= 1'b0;
            active      <= 1'b0;
            transform   <= 4'd0;
            position    <= 5'd0;
        end else begin
            if (mask_start | template_start) begin
                armed       <= 1'b1;
                energy_pass <= mask_start;
            end else if (take_first) begin
                armed <= 1'b0;
            end
            if (take) begin
                active    <= ~in_last;
                position  <= (take_first ? 5'd0 : position) + 5'd1;
                transform <= dy + {3'd0, (take_first ? 5'd0 : position) == 5'd31};
            end
        end
    end

    // mask count weight, n * 2**(W-2-cl(n))
    function [3:0] count_log;
        input [8:0] count;
        reg   [8:0] below;
        integer bit_index;
        begin
            below = count - 9'd1;
            count_log = 4'd0;
            for (bit_index = 0; bit_index < 9; bit_index = bit_index + 1) begin
                if (below[bit_index]) begin
                    count_log = bit_index + 1;
                end
            end
            if (count == 9'd0) begin
                count_log = 4'd0;
            end
        end
    endfunction

    reg  [W-1:0] count_weight;

    always @(posedge clk) begin
        count_weight <= {{(W-9){1'b0}}, mask_count} << (W - 2 - count_log(mask_count));
    end

    // captured local sums
    reg                 sums_valid;
    reg  signed [W-1:0] sums_s1;
    reg  signed [W-1:0] sums_s2;
    reg  [7:0]          sums_addr;
    reg                 second_valid;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sums_valid   <= 1'b0;
            second_valid <= 1'b0;
        end else if (flush) begin
            sums_valid   <= 1'b0;
            second_valid <= 1'b0;
        end else begin
            sums_valid   <= offset & energy_pass;
            second_valid <= sums_valid;
        end
    end

    always @(posedge clk) begin
        if (offset) begin
            sums_s1   <= in_re;
            sums_s2   <= in_im;
            sums_addr <= offset_addr;
        end
    end

    // one multiplier, S1*S1 then weight*S2, since offsets come at most every other cycle
    wire signed [W-1:0] factor_a = second_valid ? $signed(count_weight) : sums_s1;
    wire signed [W-1:0] factor_b = second_valid ? sums_s2 : sums_s1;

    reg                  part_valid;
    reg                  part_second;
    reg  [7:0]           part_addr;
    reg  signed [W+8:0]  part_low;
    reg  signed [2*W-9:0] part_high;

    always @(posedge clk) begin
        part_second <= second_valid;
        part_addr   <= sums_addr;
        part_low    <= factor_a * $signed({1'b0, factor_b[7:0]});
        part_high   <= factor_a * $signed(factor_b[W-1:8]);
    end

    reg                  product_valid;
    reg                  product_second;
    reg  [7:0]           product_addr;
    reg  signed [DW-1:0] product;
    reg  signed [DW-1:0] square;

    always @(posedge clk) begin
        product_second <= part_second;
        product_addr   <= part_addr;
        product        <= part_low + (part_high <<< 8);
        if (product_valid & ~product_second) begin
            square <= product;
        end
    end

    // energy with its rounding half, then clamped
    reg                  difference_valid;
    reg  [7:0]           difference_addr;
    reg  signed [DW-1:0] difference;

    always @(posedge clk) begin
        difference_addr <= product_addr;
        difference      <= product - square + (1 <<< (DROP - 1));
    end

    wire signed [DW-1:0] energy_scaled = difference >>> DROP;
    wire [15:0]          energy_clamped = difference[DW-1] ? 16'd0 :
                                          (energy_scaled > 65535) ? 16'hffff : energy_scaled[15:0];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            part_valid       <= 1'b0;
            product_valid    <= 1'b0;
            difference_valid <= 1'b0;
        end else if (flush) begin
            part_valid       <= 1'b0;
            product_valid    <= 1'b0;
            difference_valid <= 1'b0;
        end else begin
            part_valid       <= sums_valid | second_valid;
            product_valid    <= part_valid;
            difference_valid <= product_valid & product_second;
        end
    end

    // correlation pass: read E, send the offset, write c beside it
    reg         fetch_valid;
    reg  [7:0]  fetch_addr;
    reg  [15:0] fetch_c;
    reg         wait_valid;
    reg  [7:0]  wait_addr;
    reg  [15:0] wait_c;
    reg         ready_valid;
    reg  [7:0]  ready_addr;
    reg  [15:0] ready_c;
    reg         pending_valid;
    reg  [7:0]  pending_addr;
    reg  [31:0] pending_word;

    wire        fetch = offset & ~energy_pass;
    wire signed [15:0] c_word = $signed(in_re);
    wire [15:0] returned_energy = en_rdata[15:0];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fetch_valid <= 1'b0;
            wait_valid  <= 1'b0;
            ready_valid <= 1'b0;
        end else if (flush) begin
            fetch_valid <= 1'b0;
            wait_valid  <= 1'b0;
            ready_valid <= 1'b0;
        end else begin
            fetch_valid <= fetch;
            wait_valid  <= fetch_valid;
            ready_valid <= wait_valid;
        end
    end

    always @(posedge clk) begin
        fetch_addr <= offset_addr;
        fetch_c    <= c_word;
        wait_addr  <= fetch_addr;
        wait_c     <= fetch_c;
        ready_addr <= wait_addr;
        ready_c    <= wait_c;
    end

    // a read of the next offset takes the macro first, the write goes one cycle later
    wire        pending_load = ready_valid;
    wire        pending_drain = pending_valid & ~fetch;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending_valid <= 1'b0;
        end else if (flush) begin
            pending_valid <= 1'b0;
        end else begin
            pending_valid <= pending_load | (pending_valid & ~pending_drain);
        end
    end

    always @(posedge clk) begin
        if (pending_load) begin
            pending_addr <= ready_addr;
            pending_word <= {ready_c, returned_energy};
        end
    end

    // offsets to the picker
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pick_valid <= 1'b0;
        end else if (flush) begin
            pick_valid <= 1'b0;
        end else begin
            pick_valid <= ready_valid;
        end
    end

    always @(posedge clk) begin
        pick_first  <= (ready_addr == 8'd0);
        pick_last   <= (ready_addr == 8'd255);
        pick_dy     <= ready_addr[7:4];
        pick_dx     <= ready_addr[3:0];
        pick_c      <= ready_c;
        pick_energy <= returned_energy;
    end

    // macro input registers
    reg         en_men;
    reg         en_wen;
    reg         en_ren;
    reg  [7:0]  en_addr;
    reg  [31:0] en_din;

    wire        energy_write = difference_valid;
    wire        word_write = pending_drain;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            en_men <= 1'b0;
            en_wen <= 1'b0;
            en_ren <= 1'b0;
        end else if (flush) begin
            en_men <= 1'b0;
            en_wen <= 1'b0;
            en_ren <= 1'b0;
        end else begin
            en_men <= energy_write | word_write | fetch;
            en_wen <= energy_write | word_write;
            en_ren <= fetch;
        end
    end

    always @(posedge clk) begin
        if (fetch) begin
            en_addr <= offset_addr;
        end else if (word_write) begin
            en_addr <= pending_addr;
        end else begin
            en_addr <= difference_addr;
        end
        en_din <= word_write ? pending_word : {16'd0, energy_clamped};
    end

    assign busy = armed | active | sums_valid | second_valid | part_valid | product_valid
                | difference_valid | fetch_valid | wait_valid | ready_valid | pending_valid | en_men;

    // picker reads between passes
    wire        men_pin = busy ? en_men : read_en;
    wire        wen_pin = busy & en_wen;
    wire        ren_pin = busy ? en_ren : read_en;
    wire [7:0]  addr_pin = busy ? en_addr : read_addr;
    wire [31:0] en_dout;

    sram_256x32 u_en (
        .clk       (clk),
        .men       (men_pin),
        .wen       (wen_pin),
        .ren       (ren_pin),
        .addr      (addr_pin),
        .din       (en_din),
        .dout      (en_dout),
        .bist_en   (mbist_en),
        .bist_men  (mbist_men),
        .bist_wen  (mbist_wen),
        .bist_ren  (mbist_ren),
        .bist_addr (mbist_addr),
        .bist_din  (mbist_din),
        .bist_bm   (mbist_bm)
    );

    always @(posedge clk) begin
        en_rdata <= en_dout;
    end

endmodule
