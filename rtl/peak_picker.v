module peak_picker (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        flush,
    input  wire        list_clear,

    input  wire        pick_valid,
    input  wire        pick_first,
    input  wire        pick_last,
    input  wire [3:0]  pick_dy,
    input  wire [3:0]  pick_dx,
    input  wire [15:0] pick_c,
    input  wire [15:0] pick_energy,

    input  wire [7:0]  tile_ec,
    input  wire [7:0]  tile_ee,
    input  wire [31:0] tile_floor,
    input  wire [4:0]  tile_x,
    input  wire [4:0]  tile_y,
    input  wire [7:0]  tile_region,
    input  wire        tile_final,
    input  wire        tile_overflow,

    input  wire        read_grant,
    output wire        read_en,
    output reg  [7:0]  read_addr,
    input  wire [31:0] en_rdata,

    output reg         busy,
    output reg         tile_valid,
    output wire [63:0] tile_beat0,
    output wire [63:0] tile_beat1,
    output reg         region_valid,
    input  wire [3:0]  region_sel,
    output reg  [63:0] region_beat
);

    localparam [3:0] P_IDLE   = 4'd0;
    localparam [3:0] P_SELECT = 4'd1;
    localparam [3:0] P_READ   = 4'd2;
    localparam [3:0] P_WAIT   = 4'd3;
    localparam [3:0] P_KEY    = 4'd4;
    localparam [3:0] P_DIVIDE = 4'd5;
    localparam [3:0] P_STEP   = 4'd6;
    localparam [3:0] P_ROUND  = 4'd7;
    localparam [3:0] P_EMIT   = 4'd8;
    localparam [3:0] P_ENTRY  = 4'd9;
    localparam [3:0] P_RANK   = 4'd10;
    localparam [3:0] P_PLACE  = 4'd11;
    localparam [3:0] P_INSERT = 4'd12;
    localparam [3:0] P_FINAL  = 4'd13;

    // log2(1 + m/256) at the middle of each mantissa interval, in 1/1024
    localparam [2559:0] LOG_TABLE = {
        10'd1023, 10'd1020, 10'd1017, 10'd1014, 10'd1011, 10'd1008, 10'd1005, 10'd1002, 10'd999, 10'd996, 10'd993, 10'd990, 10'd987, 10'd985, 10'd982, 10'd979,
        10'd976, 10'd973, 10'd970, 10'd967, 10'd964, 10'd961, 10'd958, 10'd955, 10'd952, 10'd949, 10'd945, 10'd942, 10'd939, 10'd936, 10'd933, 10'd930,
        10'd927, 10'd924, 10'd921, 10'd918, 10'd915, 10'd912, 10'd909, 10'd905, 10'd902, 10'd899, 10'd896, 10'd893, 10'd890, 10'd887, 10'd883, 10'd880,
        10'd877, 10'd874, 10'd871, 10'd867, 10'd864, 10'd861, 10'd858, 10'd854, 10'd851, 10'd848, 10'd845, 10'd841, 10'd838, 10'd835, 10'd832, 10'd828,
        10'd825, 10'd822, 10'd818, 10'd815, 10'd812, 10'd808, 10'd805, 10'd802, 10'd798, 10'd795, 10'd792, 10'd788, 10'd785, 10'd782, 10'd778, 10'd775,
        10'd771, 10'd768, 10'd764, 10'd761, 10'd758, 10'd754, 10'd751, 10'd747, 10'd744, 10'd740, 10'd737, 10'd733, 10'd730, 10'd726, 10'd723, 10'd719,
        10'd715, 10'd712, 10'd708, 10'd705, 10'd701, 10'd698, 10'd694, 10'd690, 10'd687, 10'd683, 10'd679, 10'd676, 10'd672, 10'd669, 10'd665, 10'd661,
        10'd657, 10'd654, 10'd650, 10'd646, 10'd643, 10'd639, 10'd635, 10'd631, 10'd628, 10'd624, 10'd620, 10'd616, 10'd612, 10'd609, 10'd605, 10'd601,
        10'd597, 10'd593, 10'd589, 10'd585, 10'd582, 10'd578, 10'd574, 10'd570, 10'd566, 10'd562, 10'd558, 10'd554, 10'd550, 10'd546, 10'd542, 10'd538,
        10'd534, 10'd530, 10'd526, 10'd522, 10'd518, 10'd514, 10'd510, 10'd506, 10'd502, 10'd497, 10'd493, 10'd489, 10'd485, 10'd481, 10'd477, 10'd473,
        10'd468, 10'd464, 10'd460, 10'd456, 10'd451, 10'd447, 10'd443, 10'd439, 10'd434, 10'd430, 10'd426, 10'd421, 10'd417, 10'd413, 10'd408, 10'd404,
        10'd400, 10'd395, 10'd391, 10'd386, 10'd382, 10'd377, 10'd373, 10'd368, 10'd364, 10'd359, 10'd355, 10'd350, 10'd346, 10'd341, 10'd337, 10'd332,
        10'd327, 10'd323, 10'd318, 10'd313, 10'd309, 10'd304, 10'd299, 10'd295, 10'd290, 10'd285, 10'd280, 10'd276, 10'd271, 10'd266, 10'd261, 10'd256,
        10'd251, 10'd247, 10'd242, 10'd237, 10'd232, 10'd227, 10'd222, 10'd217, 10'd212, 10'd207, 10'd202, 10'd197, 10'd192, 10'd187, 10'd182, 10'd177,
        10'd171, 10'd166, 10'd161, 10'd156, 10'd151, 10'd146, 10'd140, 10'd135, 10'd130, 10'd124, 10'd119, 10'd114, 10'd108, 10'd103, 10'd98, 10'd92,
        10'd87, 10'd81, 10'd76, 10'd70, 10'd65, 10'd59, 10'd54, 10'd48, 10'd43, 10'd37, 10'd31, 10'd26, 10'd20, 10'd14, 10'd9, 10'd3
    };

    // energy threshold
    // The threshold saturates at 65535 rather than 65536, which scores the
    // same offsets because no E exceeds 65535.
    wire        ee_negative  = tile_ee[7];
    wire [7:0]  ee_magnitude = 8'd0 - tile_ee;
    wire [31:0] floor_right  = tile_floor >> tile_ee[4:0];
    wire [15:0] floor_left   = tile_floor[15:0] << ee_magnitude[3:0];
    wire [15:0] right_mask   = 16'hFFFF << tile_ee[3:0];
    wire [15:0] left_mask    = ~(16'hFFFF >> ee_magnitude[3:0]);
    wire        right_zero   = (tile_ee[6:5] != 2'b00);
    wire        right_full   = ~tile_ee[4] & ((tile_floor[31:16] & right_mask) != 16'd0);
    wire        left_zero    = (tile_floor == 32'd0);
    wire        left_full    = (ee_magnitude[7:4] != 4'd0) | (tile_floor[31:16] != 16'd0) | ((tile_floor[15:0] & left_mask) != 16'd0);
    wire        floor_zero   = ee_negative ? left_zero : right_zero;
    wire        floor_full   = ee_negative ? left_full : right_full;
    wire [15:0] floor_value  = ee_negative ? floor_left : floor_right[15:0];
    wire [15:0] next_threshold = floor_zero ? 16'd0 : (floor_full ? 16'hFFFF : floor_value);

    // tile parameters
    reg  [15:0] threshold;
    reg  [7:0]  exp_c;
    reg  [7:0]  exp_e;
    reg  [4:0]  pos_x;
    reg  [4:0]  pos_y;
    reg  [7:0]  region;
    reg         final_tile;
    reg         overflow;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            threshold  <= 16'd0;
            exp_c      <= 8'd0;
            exp_e      <= 8'd0;
            pos_x      <= 5'd0;
            pos_y      <= 5'd0;
            region     <= 8'd0;
            final_tile <= 1'b0;
            overflow   <= 1'b0;
        end else begin
            if (pick_valid & pick_first) begin
                threshold  <= next_threshold;
                exp_c      <= tile_ec;
                exp_e      <= tile_ee;
                pos_x      <= tile_x;
                pos_y      <= tile_y;
                region     <= tile_region;
                final_tile <= tile_final;
            end
            if (pick_valid & pick_last)
                overflow <= tile_overflow;
        end
    end

    // operands
    // The stream, the neighbour reads and the list walk share one pair of
    // operand registers and one key unit, since they never overlap.
    reg  [3:0]  phase;
    reg         waited;
    reg         key_first;
    reg  [15:0] in_c;
    reg  [15:0] in_energy;
    reg  [7:0]  in_offset;
    reg         in_last;

    reg  [82:0] entry0;
    reg  [82:0] entry1;
    reg  [82:0] entry2;
    reg  [82:0] entry3;
    reg  [1:0]  entry_index;
    reg  [7:0]  order;
    reg  [46:0] entry_selected;

    // list walk by rank, through the slot order
    wire [1:0]  walk_slot = order[2*entry_index +: 2];

    always @(*) begin
        case (walk_slot)
            2'd0:    entry_selected = entry0[46:0];
            2'd1:    entry_selected = entry1[46:0];
            2'd2:    entry_selected = entry2[46:0];
            default: entry_selected = entry3[46:0];
        endcase
    end

    wire        load_word  = (phase == P_WAIT) & waited;
    wire        load_entry = (phase == P_ENTRY);
    wire        load_any   = pick_valid | load_word | load_entry;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_c      <= 16'd0;
            in_energy <= 16'd0;
            in_offset <= 8'd0;
            in_last   <= 1'b0;
        end else begin
            if (pick_valid) begin
                in_c      <= pick_c;
                in_energy <= pick_energy;
                in_offset <= {pick_dy, pick_dx};
                in_last   <= pick_last;
            end else if (load_word) begin
                in_c      <= en_rdata[31:16];
                in_energy <= en_rdata[15:0];
            end else if (load_entry) begin
                in_c      <= {1'b0, entry_selected[46:32]};
                in_energy <= entry_selected[31:16];
            end else if (key_first) begin
                in_c      <= in_energy;
            end
        end
    end

    // key unit
    // The energy moves into in_c behind c, so the normalizer sees one
    // register. A key is ready four cycles after its operands.
    reg         key_second;
    reg         key_third;
    reg         key_ready;
    reg         stream_second;
    reg         stream_third;
    reg         stream_ready;
    reg         c_positive;
    reg  [3:0]  norm_exponent;
    reg  [7:0]  norm_index;
    reg  [13:0] log_c;
    reg  [15:0] key;
    reg  [7:0]  key_offset;
    reg         key_last;
    reg         key_scored;

    wire        zero8   = (in_c[15:8] == 8'd0);
    wire [15:0] shift8  = zero8 ? {in_c[7:0], 8'd0} : in_c;
    wire        zero4   = (shift8[15:12] == 4'd0);
    wire [15:0] shift4  = zero4 ? {shift8[11:0], 4'd0} : shift8;
    wire        zero2   = (shift4[15:14] == 2'd0);
    wire [15:0] shift2  = zero2 ? {shift4[13:0], 2'd0} : shift4;
    wire        zero1   = ~shift2[15];
    wire [15:0] shift1  = zero1 ? {shift2[14:0], 1'b0} : shift2;

    wire [13:0] log_value = {norm_exponent, LOG_TABLE[10*norm_index +: 10]};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            key_first     <= 1'b0;
            key_second    <= 1'b0;
            key_third     <= 1'b0;
            key_ready     <= 1'b0;
            stream_second <= 1'b0;
            stream_third  <= 1'b0;
            stream_ready  <= 1'b0;
            c_positive    <= 1'b0;
            norm_exponent <= 4'd0;
            norm_index    <= 8'd0;
            log_c         <= 14'd0;
            key           <= 16'd0;
            key_offset    <= 8'd0;
            key_last      <= 1'b0;
            key_scored    <= 1'b0;
        end else begin
            key_first     <= load_any & ~flush;
            key_second    <= key_first & ~flush;
            key_third     <= key_second & ~flush;
            key_ready     <= key_third & ~flush;
            stream_second <= key_first & (phase == P_IDLE) & ~flush;
            stream_third  <= stream_second & ~flush;
            stream_ready  <= stream_third & ~flush;
            if (key_first)
                c_positive <= ~in_c[15] & (in_c != 16'd0);
            if (key_first | key_second) begin
                norm_exponent <= ~{zero8, zero4, zero2, zero1};
                norm_index    <= shift1[14:7];
            end
            if (key_second) begin
                log_c      <= log_value;
                key_offset <= in_offset;
                key_last   <= in_last;
                key_scored <= c_positive & (in_energy > threshold);
            end
            if (key_third)
                key <= {1'b0, log_c, 1'b0} - {2'd0, log_value};
        end
    end

    // running best
    reg         best_valid;
    reg  [7:0]  best_offset;
    reg  [15:0] best_key;
    reg         stream_done;

    wire        key_above = ($signed(key) > $signed(best_key));
    wire        key_equal = (key == best_key);
    wire        earlier   = (key_offset < best_offset);
    wire        wins      = stream_ready & key_scored & (~best_valid | key_above | (key_equal & earlier));

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            best_valid  <= 1'b0;
            best_offset <= 8'd0;
            best_key    <= 16'd0;
            stream_done <= 1'b0;
        end else begin
            stream_done <= stream_ready & key_last & ~flush;
            if (pick_valid & pick_first) begin
                best_valid <= 1'b0;
            end else if (wins) begin
                best_valid  <= 1'b1;
                best_offset <= key_offset;
                best_key    <= key;
            end
        end
    end

    // fit and list walk
    reg         fetch_best;
    reg  [1:0]  neighbour;
    reg         reading;
    reg  [1:0]  wait_count;
    reg  [14:0] best_c;
    reg  [15:0] best_energy;
    reg         no_fit_x;
    reg         no_fit_y;
    reg  [7:0]  fraction_x;
    reg  [7:0]  fraction_y;
    reg  [16:0] numerator;
    reg  [17:0] denominator;
    reg  [17:0] remainder;
    reg  [7:0]  quotient;
    reg  [2:0]  steps;
    reg  [2:0]  list_count;
    reg  [10:0] list_tiles;
    reg  [7:0]  list_region;
    reg         list_held;
    reg  [2:0]  position;
    reg  [3:0]  write_slot;
    reg  [7:0]  placed_order;
    integer     rank;

    // a full list gives up the slot of its last peak
    wire [1:0]  free_slot = (list_count == 3'd4) ? order[7:6] : list_count[1:0];

    always @(*) begin
        for (rank = 0; rank < 4; rank = rank + 1) begin
            if (rank < position)
                placed_order[2*rank +: 2] = order[2*rank +: 2];
            else if (rank == position)
                placed_order[2*rank +: 2] = free_slot;
            else
                placed_order[2*rank +: 2] = order[2*rank - 2 +: 2];
        end
    end

    wire        axis      = neighbour[1];
    wire        side      = neighbour[0];
    wire [3:0]  best_dy   = best_offset[7:4];
    wire [3:0]  best_dx   = best_offset[3:0];
    wire [3:0]  along     = axis ? best_dy : best_dx;
    wire        in_range  = side ? (along != 4'd15) : (along != 4'd0);
    wire [3:0]  moved     = side ? along + 4'd1 : along - 4'd1;
    wire [1:0]  next_axis = axis ? 2'd0 : 2'd2;
    wire        last_axis = axis;

    wire        result_empty = ~best_valid;
    wire        result_blank = ~best_valid | overflow;

    wire [16:0] key_wide     = {key[15], key};
    wire [17:0] centre_twice = {best_key[15], best_key, 1'b0};
    wire [16:0] num_magnitude = numerator[16] ? (17'd0 - numerator) : numerator;
    wire [17:0] reduced      = remainder - denominator;
    wire        fits         = ~reduced[17];
    wire [7:0]  rounded      = {1'b0, quotient[7:1]} + {7'd0, quotient[0]};
    wire [7:0]  magnitude    = (rounded > 8'd64) ? 8'd64 : rounded;
    wire [7:0]  fraction     = numerator[16] ? (8'd0 - magnitude) : magnitude;

    // list ranks are keys plus the weight 2*ec - eE in units of 1024
    wire [9:0]  weight_new   = {exp_c[7], exp_c, 1'b0} - {{2{exp_e[7]}}, exp_e};
    wire [9:0]  weight_entry = {entry_selected[15], entry_selected[15:8], 1'b0} - {{2{entry_selected[7]}}, entry_selected[7:0]};
    wire [20:0] rank_new     = {{5{best_key[15]}}, best_key} + {{1{weight_new[9]}}, weight_new, 10'd0};
    wire [20:0] rank_entry   = {{5{key[15]}}, key} + {{1{weight_entry[9]}}, weight_entry, 10'd0};
    wire        ranks_above  = ($signed(rank_new) > $signed(rank_entry));

    wire [82:0] new_entry = {no_fit_y, no_fit_x, pos_y, pos_x, best_offset, fraction_y, fraction_x, best_c, best_energy, exp_c, exp_e};

    assign read_en = reading & read_grant;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase        <= P_IDLE;
            fetch_best   <= 1'b0;
            neighbour    <= 2'd0;
            reading      <= 1'b0;
            read_addr    <= 8'd0;
            wait_count   <= 2'd0;
            waited       <= 1'b0;
            best_c       <= 15'd0;
            best_energy  <= 16'd0;
            no_fit_x     <= 1'b0;
            no_fit_y     <= 1'b0;
            fraction_x   <= 8'd0;
            fraction_y   <= 8'd0;
            numerator    <= 17'd0;
            denominator  <= 18'd0;
            remainder    <= 18'd0;
            quotient     <= 8'd0;
            steps        <= 3'd0;
            busy         <= 1'b0;
            tile_valid   <= 1'b0;
            region_valid <= 1'b0;
            list_count   <= 3'd0;
            list_tiles   <= 11'd0;
            list_region  <= 8'd0;
            list_held    <= 1'b0;
            entry_index  <= 2'd0;
            position     <= 3'd0;
            order        <= 8'b11100100;
            write_slot   <= 4'd0;
        end else begin
            tile_valid   <= 1'b0;
            region_valid <= 1'b0;
            waited       <= 1'b0;

            if (flush) begin
                phase   <= P_IDLE;
                reading <= 1'b0;
                busy    <= 1'b0;
            end else begin
                case (phase)
                    P_IDLE: begin
                        if (pick_valid & pick_first)
                            busy <= 1'b1;
                        if (stream_done) begin
                            no_fit_x   <= 1'b0;
                            no_fit_y   <= 1'b0;
                            fraction_x <= 8'd0;
                            fraction_y <= 8'd0;
                            if (result_blank) begin
                                phase <= P_EMIT;
                            end else begin
                                fetch_best <= 1'b1;
                                read_addr  <= best_offset;
                                reading    <= 1'b1;
                                phase      <= P_READ;
                            end
                        end
                    end

                    P_SELECT: begin
                        if (!in_range) begin
                            if (axis)
                                no_fit_y <= 1'b1;
                            else
                                no_fit_x <= 1'b1;
                            neighbour <= next_axis;
                            if (last_axis)
                                phase <= P_EMIT;
                        end else begin
                            read_addr <= axis ? {moved, best_dx} : {best_dy, moved};
                            reading   <= 1'b1;
                            phase     <= P_READ;
                        end
                    end

                    P_READ: begin
                        if (read_grant) begin
                            reading    <= 1'b0;
                            wait_count <= 2'd2;
                            phase      <= P_WAIT;
                        end
                    end

                    P_WAIT: begin
                        wait_count <= wait_count - 2'd1;
                        if (wait_count == 2'd1)
                            waited <= 1'b1;
                        if (waited) begin
                            if (fetch_best) begin
                                best_c      <= en_rdata[30:16];
                                best_energy <= en_rdata[15:0];
                                fetch_best  <= 1'b0;
                                neighbour   <= 2'd0;
                                phase       <= P_SELECT;
                            end else begin
                                phase <= P_KEY;
                            end
                        end
                    end

                    P_KEY: begin
                        if (key_ready) begin
                            if (!key_scored) begin
                                if (axis)
                                    no_fit_y <= 1'b1;
                                else
                                    no_fit_x <= 1'b1;
                                neighbour <= next_axis;
                                phase     <= last_axis ? P_EMIT : P_SELECT;
                            end else if (!side) begin
                                numerator   <= 17'd0 - key_wide;
                                denominator <= centre_twice - {key_wide[16], key_wide};
                                neighbour   <= neighbour + 2'd1;
                                phase       <= P_SELECT;
                            end else begin
                                numerator   <= numerator + key_wide;
                                denominator <= denominator - {key_wide[16], key_wide};
                                phase       <= P_DIVIDE;
                            end
                        end
                    end

                    P_DIVIDE: begin
                        if (denominator[17] | (denominator == 18'd0)) begin
                            neighbour <= next_axis;
                            phase     <= last_axis ? P_EMIT : P_SELECT;
                        end else begin
                            remainder <= {1'b0, num_magnitude};
                            quotient  <= 8'd0;
                            steps     <= 3'd7;
                            phase     <= P_STEP;
                        end
                    end

                    P_STEP: begin
                        remainder <= {(fits ? reduced[16:0] : remainder[16:0]), 1'b0};
                        quotient  <= {quotient[6:0], fits};
                        steps     <= steps - 3'd1;
                        if (steps == 3'd0)
                            phase <= P_ROUND;
                    end

                    P_ROUND: begin
                        if (axis)
                            fraction_y <= fraction;
                        else
                            fraction_x <= fraction;
                        neighbour <= next_axis;
                        phase     <= last_axis ? P_EMIT : P_SELECT;
                    end

                    P_EMIT: begin
                        tile_valid  <= 1'b1;
                        list_region <= region;
                        list_tiles  <= list_tiles + 11'd1;
                        entry_index <= 2'd0;
                        if (result_blank) begin
                            phase <= P_FINAL;
                        end else if (list_count == 3'd0) begin
                            position <= 3'd0;
                            phase    <= P_PLACE;
                        end else begin
                            phase <= P_ENTRY;
                        end
                    end

                    P_ENTRY: begin
                        phase <= P_RANK;
                    end

                    P_RANK: begin
                        if (key_ready) begin
                            if (ranks_above) begin
                                position <= {1'b0, entry_index};
                                phase    <= P_PLACE;
                            end else if ({1'b0, entry_index} + 3'd1 == list_count) begin
                                position <= list_count;
                                phase    <= P_PLACE;
                            end else begin
                                entry_index <= entry_index + 2'd1;
                                phase       <= P_ENTRY;
                            end
                        end
                    end

                    P_PLACE: begin
                        if (position != 3'd4)
                            write_slot <= 4'd1 << free_slot;
                        phase <= P_INSERT;
                    end

                    P_INSERT: begin
                        write_slot <= 4'd0;
                        if (position != 3'd4) begin
                            order <= placed_order;
                            if (list_count != 3'd4)
                                list_count <= list_count + 3'd1;
                        end
                        phase <= P_FINAL;
                    end

                    P_FINAL: begin
                        if (final_tile) begin
                            region_valid <= 1'b1;
                            list_held    <= 1'b1;
                        end
                        busy  <= 1'b0;
                        phase <= P_IDLE;
                    end

                    default: begin
                        phase <= P_IDLE;
                    end
                endcase
            end

            if (list_clear | (flush & ~list_held)) begin
                list_count <= 3'd0;
                list_tiles <= 11'd0;
                list_held  <= 1'b0;
            end
        end
    end

    // list slots
    // A peak stays in its slot while it is listed, and order gives the slot
    // of each rank. A cleared list keeps its old slots, since list_count
    // marks which ranks hold a peak.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            entry0 <= 83'd0;
            entry1 <= 83'd0;
            entry2 <= 83'd0;
            entry3 <= 83'd0;
        end else begin
            if (write_slot[0])
                entry0 <= new_entry;
            if (write_slot[1])
                entry1 <= new_entry;
            if (write_slot[2])
                entry2 <= new_entry;
            if (write_slot[3])
                entry3 <= new_entry;
        end
    end

    // record beats
    wire [3:0]  kind_tile = 4'h1;
    wire [3:0]  kind_peak = 4'h3;
    wire        show      = ~result_blank;

    assign tile_beat0 = {kind_tile, overflow, no_fit_y & show, no_fit_x & show, result_empty,
                         6'd0, pos_y, pos_x, region,
                         best_offset & {8{show}}, fraction_y & {8{show}}, fraction_x & {8{show}}, 8'd0};
    assign tile_beat1 = {kind_tile, 12'd0, 1'b0, best_c & {15{show}}, best_energy & {16{show}},
                         exp_c & {8{show}}, exp_e & {8{show}}};

    wire [3:0]  beat_entry = region_sel - 4'd1;

    wire [1:0]  beat_slot  = order[2*beat_entry[2:1] +: 2];

    reg  [82:0] entry_out;
    reg         entry_present;
    always @(*) begin
        case (beat_slot)
            2'd0:    entry_out = entry0;
            2'd1:    entry_out = entry1;
            2'd2:    entry_out = entry2;
            default: entry_out = entry3;
        endcase
        entry_present = ({1'b0, beat_entry[2:1]} < list_count);

        if (region_sel == 4'd0)
            region_beat = {4'h2, 1'b0, list_count, 16'd0, list_region, 21'd0, list_tiles};
        else if (!entry_present | (region_sel > 4'd8))
            region_beat = {kind_peak, 60'd0};
        else if (region_sel[0])
            region_beat = {kind_peak, 1'b0, entry_out[82:81], 1'b0, 6'd0, entry_out[80:71],
                           list_region, entry_out[70:47], 8'd0};
        else
            region_beat = {kind_peak, 12'd0, 1'b0, entry_out[46:0]};
    end

endmodule
