module pass_sequencer #(
    parameter W = 16
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         hold,

    input  wire [5:0]   cfg_width,
    input  wire [5:0]   cfg_height,
    input  wire [31:0]  cfg_floor,
    input  wire [8:0]   cfg_mask_min,
    input  wire         cfg_done,

    output reg          tile_allow,
    input  wire         tile_start,
    output wire         tpl_allow,
    input  wire         tpl_start,
    input  wire         tpl_done,
    input  wire         tpl_refused,
    output reg  [8:0]   mask_min,
    output wire         flush,

    input  wire         tile_valid,
    input  wire         tile_first,
    input  wire         tile_last,
    input  wire [W-1:0] tile_re,
    input  wire [W-1:0] tile_im,
    input  wire         tpl_point_valid,
    input  wire         tpl_point_first,
    input  wire         tpl_point_last,
    input  wire [W-1:0] tpl_point_re,
    input  wire [W-1:0] tpl_point_im,
    input  wire         product_valid,
    input  wire         product_first,
    input  wire         product_last,
    input  wire [W-1:0] product_re,
    input  wire [W-1:0] product_im,
    input  wire         product_overflow,

    output reg          row_valid,
    output reg          row_first,
    output reg          row_last,
    output reg  [W-1:0] row_re,
    output reg  [W-1:0] row_im,
    output reg          row_inverse,
    output reg          row_halve,
    input  wire         row_out_valid,
    input  wire         row_out_last,
    input  wire         row_out_overflow,
    input  wire         row_busy,

    output reg          write_buffer,
    input  wire         write_done,
    output reg          read_start,
    output reg          read_buffer,
    output reg  [1:0]   read_kind,
    input  wire         read_busy,
    input  wire         col_in_valid,
    input  wire         col_in_first,
    input  wire         col_out_valid,
    input  wire         col_out_last,
    input  wire         col_out_overflow,

    output reg          store_start,
    output reg          store_mask,
    output reg          product_start,
    input  wire         multiplier_busy,
    output reg          split_start,
    input  wire         split_done,
    output reg          mask_start,
    output reg          template_start,
    input  wire         normalizer_busy,

    output reg  [4:0]   pick_tile_x,
    output reg  [4:0]   pick_tile_y,
    output reg          pick_final,
    output wire         pick_overflow,
    output wire [7:0]   pick_region,
    output wire [31:0]  pick_floor,
    output wire         read_grant,
    output wire         list_clear,
    input  wire         picker_busy,
    input  wire         picker_tile_valid,

    input  wire [1:0]   free_entries,
    input  wire         records_waiting,
    input  wire         region_taken,

    output reg          tpl_valid,
    output reg          region_active,
    output wire         busy,
    output reg  [10:0]  tiles,
    output reg          refused_event
);

    localparam [1:0] SOURCE_TILE     = 2'd0;
    localparam [1:0] SOURCE_TEMPLATE = 2'd1;
    localparam [1:0] SOURCE_PRODUCT  = 2'd2;

    localparam [1:0] KIND_FORWARD    = 2'd0;
    localparam [1:0] KIND_MASK       = 2'd1;
    localparam [1:0] KIND_CORRELATE  = 2'd2;
    localparam [1:0] KIND_TEMPLATE   = 2'd3;

    localparam [1:0] TEMPLATE_IDLE   = 2'd0;
    localparam [1:0] TEMPLATE_ROWS   = 2'd1;
    localparam [1:0] TEMPLATE_STORE  = 2'd2;
    localparam [1:0] TEMPLATE_SPLIT  = 2'd3;

    // region state
    reg  [5:0]  work_width;
    reg  [5:0]  work_height;
    reg  [31:0] work_floor;
    reg  [7:0]  region_number;
    reg         region_counted;
    reg         region_filled;
    reg         refused;
    reg         tpl_admit;
    reg  [4:0]  tile_x;
    reg  [4:0]  tile_y;
    reg  [1:0]  in_flight;
    reg         tile_slot;

    // tile slots, the parity of the tile number
    reg  [4:0]  slot_x [0:1];
    reg  [4:0]  slot_y [0:1];
    reg  [1:0]  slot_final;
    reg  [1:0]  slot_overflow;
    reg         pick_slot;

    // row engine and buffers
    reg  [1:0]  row_source;
    reg         row_entering;
    reg  [1:0]  row_phase;
    reg  [1:0]  template_phase;
    reg         row_buffer;
    reg         done_buffer;
    reg         column_buffer;
    reg  [1:0]  buffer_writing;
    reg  [1:0]  buffer_full;

    // write the whole register, not an indexed part-select, because Yosys
    // emits that select with a negative offset and Verilator then loses the write
    reg  [3:0]  buffer_kind;

    reg  [1:0]  buffer_slot;
    reg         started;

    // engine pass tags, two passes can be inside an engine at once
    reg  [1:0]  row_tag_slot;
    reg  [1:0]  row_tag_tile;
    reg         row_tag_head;
    reg         row_tag_tail;
    reg  [1:0]  col_tag_slot;
    reg  [1:0]  col_tag_tile;
    reg         col_tag_head;
    reg         col_tag_tail;
    reg  [1:0]  col_pass_kind;
    reg         col_pass_slot;

    wire        final_tile = (tile_x == work_width[4:0] - 5'd1) & (tile_y == work_height[4:0] - 5'd1);
    wire        column_reading = read_start | read_busy;
    wire        row_target_free = ~buffer_full[row_buffer] & ~buffer_writing[row_buffer] & ~(column_reading & (column_buffer != row_buffer));
    wire        row_input_done = row_valid & row_last;
    wire        next_full = buffer_full[column_buffer];
    wire [1:0]  next_kind = column_buffer ? buffer_kind[3:2] : buffer_kind[1:0];
    wire        room = ({1'b0, free_entries} > {1'b0, in_flight});
    wire        datapath_idle = (row_phase == 2'd0) & ~row_entering & (buffer_full == 2'b00) & (buffer_writing == 2'b00) & ~column_reading & (template_phase == TEMPLATE_IDLE) & ~multiplier_busy & ~normalizer_busy & ~picker_busy & (in_flight == 2'd0);

    wire        start_forward   = ~started & next_full & (next_kind == KIND_FORWARD) & ~column_reading & (row_phase == 2'd1) & ~row_entering & row_target_free & ~multiplier_busy;
    wire        start_mask      = ~started & next_full & (next_kind == KIND_MASK) & ~column_reading & ~normalizer_busy & ~picker_busy;
    wire        start_correlate = ~started & next_full & (next_kind == KIND_CORRELATE) & ~column_reading & ~normalizer_busy;
    wire        start_template  = ~started & next_full & (next_kind == KIND_TEMPLATE) & ~column_reading & ~multiplier_busy;
    wire        start_column    = start_forward | start_mask | start_correlate | start_template;
    wire        start_product   = ~started & (row_phase == 2'd2) & ~row_entering & ~multiplier_busy & row_target_free;
    wire        start_split     = ~started & (template_phase == TEMPLATE_STORE) & ~multiplier_busy;

    assign flush         = hold;
    assign busy          = (in_flight != 2'd0) | (template_phase != TEMPLATE_IDLE);
    assign pick_overflow = slot_overflow[pick_slot];
    assign pick_region   = region_number;
    assign pick_floor    = work_floor;
    assign read_grant    = ~normalizer_busy & ~hold;
    assign list_clear    = region_taken;

    // row engine input mux
    always @(*) begin
        case (row_source)
            SOURCE_TILE: begin
                row_valid = tile_valid & row_entering;
                row_first = tile_first;
                row_last  = tile_last;
                row_re    = tile_re;
                row_im    = tile_im;
            end
            SOURCE_TEMPLATE: begin
                row_valid = tpl_point_valid & row_entering;
                row_first = tpl_point_first;
                row_last  = tpl_point_last;
                row_re    = tpl_point_re;
                row_im    = tpl_point_im;
            end
            default: begin
                row_valid = product_valid & row_entering;
                row_first = product_first;
                row_last  = product_last;
                row_re    = product_re;
                row_im    = product_im;
            end
        endcase
    end

    // admission waits for the row engine to drain, because a tile's first
    // points would otherwise hold the last pass's tail inside during a map gap
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tile_allow <= 1'b0;
            tpl_admit  <= 1'b0;
        end else begin
            tile_allow <= ~hold & tpl_valid & ~region_filled & (row_phase == 2'd0) & ~row_entering & ~row_busy & row_target_free & room & ~tile_start;
            tpl_admit  <= ~hold & cfg_done & ~region_active & ~records_waiting & datapath_idle & ~tpl_start;
        end
    end

    // a control reset lowers tpl_ready one cycle after cfg_done falls
    assign tpl_allow = tpl_admit & cfg_done;

    // passes
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            row_source     <= SOURCE_TILE;
            row_entering   <= 1'b0;
            row_phase      <= 2'd0;
            row_inverse    <= 1'b0;
            row_halve      <= 1'b0;
            row_buffer     <= 1'b0;
            done_buffer    <= 1'b0;
            column_buffer  <= 1'b0;
            write_buffer   <= 1'b0;
            buffer_writing <= 2'b00;
            buffer_full    <= 2'b00;
            buffer_kind    <= 4'd0;
            buffer_slot    <= 2'b00;
            template_phase <= TEMPLATE_IDLE;
            started        <= 1'b0;
            read_start     <= 1'b0;
            read_buffer    <= 1'b0;
            read_kind      <= KIND_FORWARD;
            store_start    <= 1'b0;
            store_mask     <= 1'b0;
            product_start  <= 1'b0;
            split_start    <= 1'b0;
            mask_start     <= 1'b0;
            template_start <= 1'b0;
            col_pass_kind  <= KIND_FORWARD;
            col_pass_slot  <= 1'b0;
        end else if (hold) begin
            row_entering   <= 1'b0;
            row_phase      <= 2'd0;
            row_buffer     <= 1'b0;
            done_buffer    <= 1'b0;
            column_buffer  <= 1'b0;
            write_buffer   <= 1'b0;
            buffer_writing <= 2'b00;
            buffer_full    <= 2'b00;
            template_phase <= TEMPLATE_IDLE;
            started        <= 1'b0;
            read_start     <= 1'b0;
            store_start    <= 1'b0;
            product_start  <= 1'b0;
            split_start    <= 1'b0;
            mask_start     <= 1'b0;
            template_start <= 1'b0;
        end else begin
            read_start     <= 1'b0;
            store_start    <= 1'b0;
            product_start  <= 1'b0;
            split_start    <= 1'b0;
            mask_start     <= 1'b0;
            template_start <= 1'b0;

            // a start is seen by the busy flags one cycle later
            started <= start_column | start_product | start_split;

            if (row_input_done) begin
                row_entering <= 1'b0;
                if (row_phase == 2'd3) begin
                    row_phase <= 2'd0;
                end
            end

            // tile row forward pass
            if (tile_start) begin
                row_source                     <= SOURCE_TILE;
                row_entering                   <= 1'b1;
                row_phase                      <= 2'd1;
                row_inverse                    <= 1'b0;
                row_halve                      <= 1'b1;
                row_buffer                     <= ~row_buffer;
                write_buffer                   <= row_buffer;
                buffer_writing[row_buffer]     <= 1'b1;
                buffer_kind                    <= row_buffer ? {KIND_FORWARD, buffer_kind[1:0]} : {buffer_kind[3:2], KIND_FORWARD};
                buffer_slot[row_buffer]        <= tile_slot;
            end

            // template row forward pass
            if (tpl_start) begin
                row_source                     <= SOURCE_TEMPLATE;
                row_entering                   <= 1'b1;
                row_inverse                    <= 1'b0;
                row_halve                      <= 1'b1;
                row_buffer                     <= ~row_buffer;
                write_buffer                   <= row_buffer;
                buffer_writing[row_buffer]     <= 1'b1;
                buffer_kind                    <= row_buffer ? {KIND_TEMPLATE, buffer_kind[1:0]} : {buffer_kind[3:2], KIND_TEMPLATE};
                template_phase                 <= TEMPLATE_ROWS;
            end

            // column forward pass, with the row mask pass fed from it
            if (start_forward) begin
                store_start                    <= 1'b1;
                store_mask                     <= 1'b1;
                row_source                     <= SOURCE_PRODUCT;
                row_entering                   <= 1'b1;
                row_phase                      <= 2'd2;
                row_inverse                    <= 1'b1;
                row_halve                      <= 1'b0;
                row_buffer                     <= ~row_buffer;
                write_buffer                   <= row_buffer;
                buffer_writing[row_buffer]     <= 1'b1;
                buffer_kind                    <= row_buffer ? {KIND_MASK, buffer_kind[1:0]} : {buffer_kind[3:2], KIND_MASK};
                buffer_slot[row_buffer]        <= buffer_slot[column_buffer];
            end

            // row correlation pass, fed from the map spectrum store
            if (start_product) begin
                product_start                  <= 1'b1;
                row_source                     <= SOURCE_PRODUCT;
                row_entering                   <= 1'b1;
                row_phase                      <= 2'd3;
                row_inverse                    <= 1'b1;
                row_halve                      <= 1'b1;
                row_buffer                     <= ~row_buffer;
                write_buffer                   <= row_buffer;
                buffer_writing[row_buffer]     <= 1'b1;
                buffer_kind                    <= row_buffer ? {KIND_CORRELATE, buffer_kind[1:0]} : {buffer_kind[3:2], KIND_CORRELATE};
                buffer_slot[row_buffer]        <= buffer_slot[~row_buffer];
            end

            // column passes read the buffers in the order they were written
            if (start_column) begin
                read_start                 <= 1'b1;
                read_buffer                <= column_buffer;
                read_kind                  <= next_kind;
                column_buffer              <= ~column_buffer;
                buffer_full[column_buffer] <= 1'b0;
                col_pass_kind              <= next_kind;
                col_pass_slot              <= buffer_slot[column_buffer];
            end
            if (start_mask) begin
                mask_start <= 1'b1;
            end
            if (start_correlate) begin
                template_start <= 1'b1;
            end
            if (start_template) begin
                store_start    <= 1'b1;
                store_mask     <= 1'b0;
                template_phase <= TEMPLATE_STORE;
            end

            // split once the template spectrum is stored
            if (start_split) begin
                if (refused) begin
                    template_phase <= TEMPLATE_IDLE;
                end else begin
                    split_start    <= 1'b1;
                    template_phase <= TEMPLATE_SPLIT;
                end
            end
            if (split_done) begin
                template_phase <= TEMPLATE_IDLE;
            end

            // transpose writes finish in the order the passes started
            if (write_done) begin
                done_buffer                 <= ~done_buffer;
                buffer_writing[done_buffer] <= 1'b0;
                buffer_full[done_buffer]    <= 1'b1;
            end
        end
    end

    // region, tiles and flags
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tpl_valid      <= 1'b0;
            region_active  <= 1'b0;
            region_number  <= 8'd0;
            region_counted <= 1'b0;
            region_filled  <= 1'b0;
            refused        <= 1'b0;
            refused_event  <= 1'b0;
            work_width     <= 6'd32;
            work_height    <= 6'd32;
            work_floor     <= 32'd0;
            mask_min       <= 9'd0;
            tile_x         <= 5'd0;
            tile_y         <= 5'd0;
            tiles          <= 11'd0;
            tile_slot      <= 1'b0;
            in_flight      <= 2'd0;
        end else if (hold) begin
            tpl_valid     <= 1'b0;
            region_active <= 1'b0;
            region_filled <= 1'b0;
            refused       <= 1'b0;
            refused_event <= 1'b0;
            tile_x        <= 5'd0;
            tile_y        <= 5'd0;
            tiles         <= 11'd0;
            tile_slot     <= 1'b0;
            in_flight     <= 2'd0;
        end else begin
            refused_event <= 1'b0;

            if (tpl_start) begin
                tpl_valid      <= 1'b0;
                region_active  <= 1'b1;
                region_counted <= 1'b1;
                if (region_counted) begin
                    region_number <= region_number + 8'd1;
                end
                region_filled  <= 1'b0;
                refused        <= 1'b0;
                work_width     <= cfg_width;
                work_height    <= cfg_height;
                work_floor     <= cfg_floor;
                mask_min       <= cfg_mask_min;
                tile_x         <= 5'd0;
                tile_y         <= 5'd0;
                tiles          <= 11'd0;
            end

            if (tpl_done & tpl_refused) begin
                refused       <= 1'b1;
                refused_event <= 1'b1;
                region_active <= 1'b0;
            end

            if (split_done) begin
                tpl_valid <= 1'b1;
            end

            if (tile_start) begin
                tiles     <= tiles + 11'd1;
                tile_slot <= ~tile_slot;
                if (final_tile) begin
                    tpl_valid     <= 1'b0;
                    region_filled <= 1'b1;
                end
                if (tile_x == work_width[4:0] - 5'd1) begin
                    tile_x <= 5'd0;
                    tile_y <= tile_y + 5'd1;
                end else begin
                    tile_x <= tile_x + 5'd1;
                end
            end

            if (region_taken) begin
                region_active <= 1'b0;
            end

            in_flight <= in_flight + {1'b0, tile_start} - {1'b0, picker_tile_valid & (in_flight != 2'd0)};
        end
    end

    // tile tags and overflow
    always @(posedge clk) begin
        if (tile_start) begin
            slot_x[tile_slot] <= tile_x;
            slot_y[tile_slot] <= tile_y;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_final    <= 2'b00;
            slot_overflow <= 2'b00;
            row_tag_slot  <= 2'b00;
            row_tag_tile  <= 2'b00;
            row_tag_head  <= 1'b0;
            row_tag_tail  <= 1'b0;
            col_tag_slot  <= 2'b00;
            col_tag_tile  <= 2'b00;
            col_tag_head  <= 1'b0;
            col_tag_tail  <= 1'b0;
            pick_slot     <= 1'b0;
            pick_tile_x   <= 5'd0;
            pick_tile_y   <= 5'd0;
            pick_final    <= 1'b0;
        end else if (hold) begin
            slot_overflow <= 2'b00;
            row_tag_tile  <= 2'b00;
            row_tag_head  <= 1'b0;
            row_tag_tail  <= 1'b0;
            col_tag_tile  <= 2'b00;
            col_tag_head  <= 1'b0;
            col_tag_tail  <= 1'b0;
        end else begin
            if (tile_start) begin
                slot_final[tile_slot]    <= final_tile;
                slot_overflow[tile_slot] <= 1'b0;
            end

            // row passes
            if (row_valid & row_first) begin
                row_tag_slot[row_tag_tail] <= buffer_slot[write_buffer];
                row_tag_tile[row_tag_tail] <= (row_source != SOURCE_TEMPLATE);
                row_tag_tail               <= ~row_tag_tail;
            end
            if (row_valid & product_overflow & (row_source == SOURCE_PRODUCT)) begin
                slot_overflow[buffer_slot[write_buffer]] <= 1'b1;
            end
            if (row_out_valid & row_out_overflow & row_tag_tile[row_tag_head]) begin
                slot_overflow[row_tag_slot[row_tag_head]] <= 1'b1;
            end
            if (row_out_valid & row_out_last) begin
                row_tag_head <= ~row_tag_head;
            end

            // column passes
            if (col_in_valid & col_in_first) begin
                col_tag_slot[col_tag_tail] <= col_pass_slot;
                col_tag_tile[col_tag_tail] <= (col_pass_kind != KIND_TEMPLATE);
                col_tag_tail               <= ~col_tag_tail;
            end
            if (col_out_valid & col_out_overflow & col_tag_tile[col_tag_head]) begin
                slot_overflow[col_tag_slot[col_tag_head]] <= 1'b1;
            end
            if (col_out_valid & col_out_last) begin
                col_tag_head <= ~col_tag_head;
            end

            // the picker samples these with the first offset of the pass
            if (start_correlate) begin
                pick_slot   <= buffer_slot[column_buffer];
                pick_tile_x <= slot_x[buffer_slot[column_buffer]];
                pick_tile_y <= slot_y[buffer_slot[column_buffer]];
                pick_final  <= slot_final[buffer_slot[column_buffer]];
            end
        end
    end

endmodule
