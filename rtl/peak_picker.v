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
    output wire [7:0]  read_addr,
    input  wire [31:0] en_rdata,

    output reg         busy,
    output reg         tile_valid,
    output wire [63:0] tile_beat0,
    output wire [63:0] tile_beat1,
    output reg         region_valid,
    input  wire [3:0]  region_sel,
    output reg  [63:0] region_beat
);

    localparam WIDE = 48;

    localparam [4:0] P_IDLE     = 5'd0;
    localparam [4:0] P_CENTRE   = 5'd1;
    localparam [4:0] P_SELECT   = 5'd2;
    localparam [4:0] P_READ     = 5'd3;
    localparam [4:0] P_WAIT     = 5'd4;
    localparam [4:0] P_CHECK    = 5'd5;
    localparam [4:0] P_SQUARE   = 5'd6;
    localparam [4:0] P_SCORE    = 5'd7;
    localparam [4:0] P_FRACTION = 5'd8;
    localparam [4:0] P_ROUND    = 5'd9;
    localparam [4:0] P_EMIT     = 5'd10;
    localparam [4:0] P_ENTRY    = 5'd11;
    localparam [4:0] P_KEY      = 5'd12;
    localparam [4:0] P_LEFT     = 5'd13;
    localparam [4:0] P_RIGHT    = 5'd14;
    localparam [4:0] P_ALIGN    = 5'd15;
    localparam [4:0] P_INSERT   = 5'd16;
    localparam [4:0] P_FINAL    = 5'd17;
    localparam [4:0] P_DIVIDE   = 5'd18;

    function [WIDE-1:0] csa_sum;
        input [WIDE-1:0] a;
        input [WIDE-1:0] b;
        input [WIDE-1:0] c;
        begin
            csa_sum = a ^ b ^ c;
        end
    endfunction

    function [WIDE-1:0] csa_carry;
        input [WIDE-1:0] a;
        input [WIDE-1:0] b;
        input [WIDE-1:0] c;
        begin
            csa_carry = ((a & b) | (a & c) | (b & c)) << 1;
        end
    endfunction

    // parallel-prefix adder, so that no 50-bit ripple chain ends in a select
    function [49:0] fast_sum;
        input [49:0] a;
        input [49:0] b;
        input        carry_in;
        reg   [49:0] generate_bits;
        reg   [49:0] propagate_bits;
        reg   [49:0] generate_next;
        reg   [49:0] propagate_next;
        integer      span;
        integer      bit_index;
        begin
            generate_bits     = a & b;
            propagate_bits    = a ^ b;
            generate_bits[0]  = generate_bits[0] | (propagate_bits[0] & carry_in);
            for (span = 1; span < 50; span = span * 2) begin
                generate_next  = generate_bits;
                propagate_next = propagate_bits;
                for (bit_index = span; bit_index < 50; bit_index = bit_index + 1) begin
                    generate_next[bit_index]  = generate_bits[bit_index] | (propagate_bits[bit_index] & generate_bits[bit_index - span]);
                    propagate_next[bit_index] = propagate_bits[bit_index] & propagate_bits[bit_index - span];
                end
                generate_bits  = generate_next;
                propagate_bits = propagate_next;
            end
            fast_sum = a ^ b ^ {generate_bits[48:0], carry_in};
        end
    endfunction

    // tile parameters
    reg  [16:0] threshold;
    reg  [7:0]  exp_c;
    reg  [7:0]  exp_e;
    reg  [4:0]  pos_x;
    reg  [4:0]  pos_y;
    reg  [7:0]  region;
    reg         final_tile;
    reg         overflow;

    wire        ee_negative  = tile_ee[7];
    wire [7:0]  ee_magnitude = ee_negative ? (8'd0 - tile_ee) : tile_ee;
    wire [31:0] floor_down   = tile_floor >> tile_ee[4:0];
    wire [47:0] floor_up     = {16'd0, tile_floor} << ee_magnitude[4:0];
    wire [47:0] floor_scaled = ee_negative ? floor_up : {16'd0, floor_down};
    wire        floor_above  = ee_negative & (tile_floor != 32'd0) & (ee_magnitude > 8'd16);
    wire        floor_zero   = ~ee_negative & (tile_ee[6:5] != 2'b00);
    wire        floor_full   = floor_above | (floor_scaled[47:16] != 32'd0);
    wire [16:0] next_threshold = floor_zero ? 17'd0 : (floor_full ? 17'h10000 : {1'b0, floor_scaled[15:0]});

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            threshold  <= 17'd0;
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

    // stream stages
    reg         in_valid;
    reg         in_last;
    reg  [7:0]  in_offset;
    reg  [15:0] in_c;
    reg  [15:0] in_energy;

    reg         sq_valid;
    reg         sq_last;
    reg         sq_scored;
    reg  [7:0]  sq_offset;
    reg  [14:0] sq_c;
    reg  [15:0] sq_energy;
    reg  [13:0] sq_high;
    reg  [14:0] sq_middle;
    reg  [15:0] sq_low;

    reg         cand_valid;
    reg         cand_last;
    reg         cand_scored;
    reg  [7:0]  cand_offset;
    reg  [14:0] cand_c;
    reg  [15:0] cand_energy;
    reg  [29:0] cand_key;

    reg         cmp_valid;
    reg         cmp_last;
    reg  [WIDE*4-1:0] cmp_rows;

    reg         best_valid;
    reg  [7:0]  best_offset;
    reg  [14:0] best_c;
    reg  [15:0] best_energy;
    reg  [29:0] best_key;

    reg         stream_done;

    wire        in_scored = ~in_c[15] & (in_c != 16'd0) & ({1'b0, in_energy} > threshold);
    wire [29:0] sq_key    = {sq_high, 16'd0} + {6'd0, sq_middle, 9'd0} + {14'd0, sq_low};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_valid    <= 1'b0;
            in_last     <= 1'b0;
            in_offset   <= 8'd0;
            in_c        <= 16'd0;
            in_energy   <= 16'd0;
            sq_valid    <= 1'b0;
            sq_last     <= 1'b0;
            sq_scored   <= 1'b0;
            sq_offset   <= 8'd0;
            sq_c        <= 15'd0;
            sq_energy   <= 16'd0;
            sq_high     <= 14'd0;
            sq_middle   <= 15'd0;
            sq_low      <= 16'd0;
            cand_valid  <= 1'b0;
            cand_last   <= 1'b0;
            cand_scored <= 1'b0;
            cand_offset <= 8'd0;
            cand_c      <= 15'd0;
            cand_energy <= 16'd0;
            cand_key    <= 30'd0;
            stream_done <= 1'b0;
        end else begin
            in_valid    <= pick_valid & ~flush;
            sq_valid    <= in_valid & ~flush;
            cand_valid  <= sq_valid & ~flush;
            stream_done <= cmp_valid & cmp_last & ~flush;
            if (pick_valid) begin
                in_last   <= pick_last;
                in_offset <= {pick_dy, pick_dx};
                in_c      <= pick_c;
                in_energy <= pick_energy;
            end
            if (in_valid) begin
                sq_last   <= in_last;
                sq_scored <= in_scored;
                sq_offset <= in_offset;
                sq_c      <= in_c[14:0];
                sq_energy <= in_energy;
                sq_high   <= in_c[14:8] * in_c[14:8];
                sq_middle <= in_c[14:8] * in_c[7:0];
                sq_low    <= in_c[7:0] * in_c[7:0];
            end
            if (sq_valid) begin
                cand_last   <= sq_last;
                cand_scored <= sq_scored;
                cand_offset <= sq_offset;
                cand_c      <= sq_c;
                cand_energy <= sq_energy;
                cand_key    <= sq_key;
            end
        end
    end

    // cross products in carry-save form
    // The rows sum to cand_key*best_energy - best_key*cand_energy modulo 2**48.
    // The second product uses the ones' complement of best_key, and the last
    // row adds back cand_energy*(1 - 2**30) to make it a true negation.
    wire [17:0] energy_negated = 18'd0 - {2'd0, cand_energy};

    reg  [WIDE*33-1:0] level0;
    reg  [WIDE*22-1:0] level1;
    reg  [WIDE*15-1:0] level2;
    reg  [WIDE*10-1:0] level3;
    reg  [WIDE*7-1:0]  level4;
    reg  [WIDE*5-1:0]  level5;
    reg  [WIDE*4-1:0]  level6;
    integer row;

    always @(*) begin
        for (row = 0; row < 16; row = row + 1) begin
            level0[WIDE*row +: WIDE]        = ({18'd0, cand_key} & {WIDE{best_energy[row]}}) << row;
            level0[WIDE*(row + 16) +: WIDE] = ({18'd0, ~best_key} & {WIDE{cand_energy[row]}}) << row;
        end
        level0[WIDE*32 +: WIDE] = {energy_negated, 14'd0, cand_energy};

        for (row = 0; row < 11; row = row + 1) begin
            level1[WIDE*2*row +: WIDE]       = csa_sum(level0[WIDE*3*row +: WIDE], level0[WIDE*(3*row + 1) +: WIDE], level0[WIDE*(3*row + 2) +: WIDE]);
            level1[WIDE*(2*row + 1) +: WIDE] = csa_carry(level0[WIDE*3*row +: WIDE], level0[WIDE*(3*row + 1) +: WIDE], level0[WIDE*(3*row + 2) +: WIDE]);
        end

        for (row = 0; row < 7; row = row + 1) begin
            level2[WIDE*2*row +: WIDE]       = csa_sum(level1[WIDE*3*row +: WIDE], level1[WIDE*(3*row + 1) +: WIDE], level1[WIDE*(3*row + 2) +: WIDE]);
            level2[WIDE*(2*row + 1) +: WIDE] = csa_carry(level1[WIDE*3*row +: WIDE], level1[WIDE*(3*row + 1) +: WIDE], level1[WIDE*(3*row + 2) +: WIDE]);
        end
        level2[WIDE*14 +: WIDE] = level1[WIDE*21 +: WIDE];

        for (row = 0; row < 5; row = row + 1) begin
            level3[WIDE*2*row +: WIDE]       = csa_sum(level2[WIDE*3*row +: WIDE], level2[WIDE*(3*row + 1) +: WIDE], level2[WIDE*(3*row + 2) +: WIDE]);
            level3[WIDE*(2*row + 1) +: WIDE] = csa_carry(level2[WIDE*3*row +: WIDE], level2[WIDE*(3*row + 1) +: WIDE], level2[WIDE*(3*row + 2) +: WIDE]);
        end

        for (row = 0; row < 3; row = row + 1) begin
            level4[WIDE*2*row +: WIDE]       = csa_sum(level3[WIDE*3*row +: WIDE], level3[WIDE*(3*row + 1) +: WIDE], level3[WIDE*(3*row + 2) +: WIDE]);
            level4[WIDE*(2*row + 1) +: WIDE] = csa_carry(level3[WIDE*3*row +: WIDE], level3[WIDE*(3*row + 1) +: WIDE], level3[WIDE*(3*row + 2) +: WIDE]);
        end
        level4[WIDE*6 +: WIDE] = level3[WIDE*9 +: WIDE];

        for (row = 0; row < 2; row = row + 1) begin
            level5[WIDE*2*row +: WIDE]       = csa_sum(level4[WIDE*3*row +: WIDE], level4[WIDE*(3*row + 1) +: WIDE], level4[WIDE*(3*row + 2) +: WIDE]);
            level5[WIDE*(2*row + 1) +: WIDE] = csa_carry(level4[WIDE*3*row +: WIDE], level4[WIDE*(3*row + 1) +: WIDE], level4[WIDE*(3*row + 2) +: WIDE]);
        end
        level5[WIDE*4 +: WIDE] = level4[WIDE*6 +: WIDE];

        level6[0 +: WIDE]      = csa_sum(level5[0 +: WIDE], level5[WIDE +: WIDE], level5[WIDE*2 +: WIDE]);
        level6[WIDE +: WIDE]   = csa_carry(level5[0 +: WIDE], level5[WIDE +: WIDE], level5[WIDE*2 +: WIDE]);
        level6[WIDE*2 +: WIDE] = level5[WIDE*3 +: WIDE];
        level6[WIDE*3 +: WIDE] = level5[WIDE*4 +: WIDE];
    end

    wire [WIDE-1:0] row_a = cmp_rows[0 +: WIDE];
    wire [WIDE-1:0] row_b = cmp_rows[WIDE +: WIDE];
    wire [WIDE-1:0] row_c = cmp_rows[2*WIDE +: WIDE];
    wire [WIDE-1:0] row_d = cmp_rows[3*WIDE +: WIDE];
    wire [WIDE-1:0] sum_1 = csa_sum(row_a, row_b, row_c);
    wire [WIDE-1:0] carry_1 = csa_carry(row_a, row_b, row_c);
    wire [WIDE-1:0] sum_2 = csa_sum(sum_1, carry_1, row_d);
    wire [WIDE-1:0] carry_2 = csa_carry(sum_1, carry_1, row_d);
    wire [49:0]     difference = fast_sum({2'd0, sum_2}, {2'd0, carry_2}, 1'b0);

    // the sum is zero exactly when every bit's half sum equals the carry that a zero sum needs
    wire        equal    = ((sum_2 ^ carry_2) == {sum_2[WIDE-2:0] | carry_2[WIDE-2:0], 1'b0});
    wire        greater  = ~difference[WIDE-1] & ~equal;
    wire        earlier  = cand_offset < best_offset;
    wire        wins     = cmp_valid & cand_scored & (~best_valid | greater | (equal & earlier));

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cmp_valid <= 1'b0;
            cmp_last  <= 1'b0;
            cmp_rows  <= {4*WIDE{1'b0}};
        end else begin
            cmp_valid <= cand_valid & ~flush;
            if (cand_valid) begin
                cmp_last <= cand_last;
                cmp_rows <= level6;
            end
        end
    end

    // running best
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            best_valid  <= 1'b0;
            best_offset <= 8'd0;
            best_c      <= 15'd0;
            best_energy <= 16'd0;
            best_key    <= 30'd0;
        end else begin
            if (pick_valid & pick_first) begin
                best_valid <= 1'b0;
            end else if (wins) begin
                best_valid  <= 1'b1;
                best_offset <= cand_offset;
                best_c      <= cand_c;
                best_energy <= cand_energy;
                best_key    <= cand_key;
            end
        end
    end

    // serial unit
    reg  [4:0]  phase;
    reg         running;
    reg         dividing;
    reg  [5:0]  steps;
    reg  [48:0] acc;
    reg  [45:0] shf;
    reg  [47:0] opd;

    reg  [45:0] score_centre;
    reg  [45:0] score_minus;
    reg  [46:0] score_plus;
    reg  [2:0]  neighbour;
    reg  [1:0]  wait_count;
    reg  [15:0] word_c;
    reg  [15:0] word_energy;
    reg         no_fit_x;
    reg         no_fit_y;
    reg  [7:0]  fraction_x;
    reg  [7:0]  fraction_y;
    reg         negative;

    wire [48:0] acc_shifted = {acc[47:0], dividing & shf[45]};
    wire [48:0] addend      = dividing ? ~{1'b0, opd} : {1'b0, opd & {48{shf[45]}}};
    wire [49:0] total       = fast_sum({1'b0, acc_shifted}, {1'b0, addend}, dividing);
    wire        fits        = total[49];

    wire        axis     = neighbour[1];
    wire        side     = neighbour[0];
    wire [3:0]  best_dy  = best_offset[7:4];
    wire [3:0]  best_dx  = best_offset[3:0];
    wire [3:0]  along    = axis ? best_dy : best_dx;
    wire        in_range = side ? (along != 4'd15) : (along != 4'd0);
    wire [3:0]  moved    = side ? along + 4'd1 : along - 4'd1;
    wire [2:0]  next_axis = axis ? 3'd4 : 3'd2;

    wire        word_scored = ~word_c[15] & (word_c != 16'd0) & ({1'b0, word_energy} > threshold);

    wire [49:0] numerator    = fast_sum({4'd0, score_plus[45:0]}, ~{4'd0, score_minus}, 1'b1);
    wire [49:0] numerator_magnitude = numerator[49] ? fast_sum(~numerator, 50'd0, 1'b1) : numerator;
    wire [49:0] centre_less  = fast_sum({3'd0, score_centre, 1'b0}, ~{4'd0, score_minus}, 1'b1);
    wire [49:0] denominator  = fast_sum(centre_less, ~{4'd0, score_plus[45:0]}, 1'b1);
    wire [8:0]  rounded      = {1'b0, shf[7:0]} + 9'd1;
    wire [7:0]  magnitude    = (rounded[8:1] > 8'd64) ? 8'd64 : rounded[8:1];
    wire [7:0]  fraction     = negative ? (8'd0 - magnitude) : magnitude;

    assign read_en   = (phase == P_READ) & read_grant;
    assign read_addr = axis ? {moved, best_dx} : {best_dy, moved};

    // region list
    reg  [2:0]  list_count;
    reg  [10:0] list_tiles;
    reg  [7:0]  list_region;
    reg         list_held;
    reg  [82:0] entry0;
    reg  [82:0] entry1;
    reg  [82:0] entry2;
    reg  [82:0] entry3;
    reg  [1:0]  entry_index;
    reg  [2:0]  position;
    reg  [10:0] align;
    reg         align_left;
    reg         sticky;

    wire        result_empty = ~best_valid;
    wire        result_blank = ~best_valid | overflow;
    wire [82:0] new_entry = {no_fit_y, no_fit_x, pos_y, pos_x, best_offset, fraction_y, fraction_x, best_c, best_energy, exp_c, exp_e};

    reg  [82:0] entry_selected;
    always @(*) begin
        case (entry_index)
            2'd0:    entry_selected = entry0;
            2'd1:    entry_selected = entry1;
            2'd2:    entry_selected = entry2;
            default: entry_selected = entry3;
        endcase
    end

    wire [14:0] entry_c      = entry_selected[46:32];
    wire [15:0] entry_energy = entry_selected[31:16];
    wire [7:0]  entry_ec     = entry_selected[15:8];
    wire [7:0]  entry_ee     = entry_selected[7:0];

    // the list compare weighs c*c/E by 2**(2*ec - eE)
    wire [10:0] weight_new   = {{2{exp_c[7]}}, exp_c, 1'b0} - {{3{exp_e[7]}}, exp_e};
    wire [10:0] weight_entry = {{2{entry_ec[7]}}, entry_ec, 1'b0} - {{3{entry_ee[7]}}, entry_ee};
    wire [10:0] weight_gap   = weight_new - weight_entry;
    wire [10:0] gap_magnitude = weight_gap[10] ? (11'd0 - weight_gap) : weight_gap;
    wire        gap_decides  = (gap_magnitude >= 11'd46);
    wire        aligned_above = (score_plus > {1'b0, score_minus}) | ((score_plus == {1'b0, score_minus}) & sticky);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase        <= P_IDLE;
            running      <= 1'b0;
            dividing     <= 1'b0;
            steps        <= 6'd0;
            acc          <= 49'd0;
            shf          <= 46'd0;
            opd          <= 48'd0;
            score_centre <= 46'd0;
            score_minus  <= 46'd0;
            score_plus   <= 47'd0;
            neighbour    <= 3'd0;
            wait_count   <= 2'd0;
            word_c       <= 16'd0;
            word_energy  <= 16'd0;
            no_fit_x     <= 1'b0;
            no_fit_y     <= 1'b0;
            fraction_x   <= 8'd0;
            fraction_y   <= 8'd0;
            negative     <= 1'b0;
            busy         <= 1'b0;
            tile_valid   <= 1'b0;
            region_valid <= 1'b0;
            list_count   <= 3'd0;
            list_tiles   <= 11'd0;
            list_region  <= 8'd0;
            list_held    <= 1'b0;
            entry0       <= 83'd0;
            entry1       <= 83'd0;
            entry2       <= 83'd0;
            entry3       <= 83'd0;
            entry_index  <= 2'd0;
            position     <= 3'd0;
            align        <= 11'd0;
            align_left   <= 1'b0;
            sticky       <= 1'b0;
        end else begin
            tile_valid   <= 1'b0;
            region_valid <= 1'b0;

            if (flush) begin
                phase   <= P_IDLE;
                running <= 1'b0;
                busy    <= 1'b0;
            end else if (running) begin
                acc   <= (dividing & ~fits) ? acc_shifted : total[48:0];
                shf   <= {shf[44:0], dividing & fits};
                steps <= steps - 6'd1;
                if (steps == 6'd1)
                    running <= 1'b0;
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
                                acc      <= 49'd0;
                                shf      <= {best_key, 16'd0};
                                opd      <= {32'd0, best_energy};
                                dividing <= 1'b1;
                                steps    <= 6'd46;
                                running  <= 1'b1;
                                phase    <= P_CENTRE;
                            end
                        end
                    end

                    P_CENTRE: begin
                        score_centre <= shf;
                        neighbour    <= 3'd0;
                        phase        <= P_SELECT;
                    end

                    P_SELECT: begin
                        if (neighbour[2]) begin
                            phase <= P_EMIT;
                        end else if (!in_range) begin
                            if (axis)
                                no_fit_y <= 1'b1;
                            else
                                no_fit_x <= 1'b1;
                            neighbour <= next_axis;
                        end else begin
                            phase <= P_READ;
                        end
                    end

                    P_READ: begin
                        if (read_grant) begin
                            wait_count <= 2'd2;
                            phase      <= P_WAIT;
                        end
                    end

                    P_WAIT: begin
                        if (wait_count == 2'd0) begin
                            word_c      <= en_rdata[31:16];
                            word_energy <= en_rdata[15:0];
                            phase       <= P_CHECK;
                        end else begin
                            wait_count <= wait_count - 2'd1;
                        end
                    end

                    P_CHECK: begin
                        if (!word_scored) begin
                            if (axis)
                                no_fit_y <= 1'b1;
                            else
                                no_fit_x <= 1'b1;
                            neighbour <= next_axis;
                            phase     <= P_SELECT;
                        end else begin
                            acc      <= 49'd0;
                            shf      <= {word_c, 30'd0};
                            opd      <= {33'd0, word_c[14:0]};
                            dividing <= 1'b0;
                            steps    <= 6'd16;
                            running  <= 1'b1;
                            phase    <= P_SQUARE;
                        end
                    end

                    P_SQUARE: begin
                        acc      <= 49'd0;
                        shf      <= {acc[29:0], 16'd0};
                        opd      <= {32'd0, word_energy};
                        dividing <= 1'b1;
                        steps    <= 6'd46;
                        running  <= 1'b1;
                        phase    <= P_SCORE;
                    end

                    P_SCORE: begin
                        if (side) begin
                            score_plus <= {1'b0, shf};
                            phase      <= P_FRACTION;
                        end else begin
                            score_minus <= shf;
                            neighbour   <= neighbour + 3'd1;
                            phase       <= P_SELECT;
                        end
                    end

                    P_FRACTION: begin
                        score_minus <= numerator_magnitude[45:0];
                        score_plus  <= denominator[46:0];
                        negative    <= numerator[49];
                        phase       <= P_DIVIDE;
                    end

                    P_DIVIDE: begin
                        if (score_plus == 47'd0) begin
                            neighbour <= next_axis;
                            phase     <= P_SELECT;
                        end else begin
                            acc      <= {4'd0, score_minus[45:1]};
                            shf      <= {score_minus[0], 45'd0};
                            opd      <= {1'b0, score_plus};
                            dividing <= 1'b1;
                            steps    <= 6'd8;
                            running  <= 1'b1;
                            phase    <= P_ROUND;
                        end
                    end

                    P_ROUND: begin
                        if (axis)
                            fraction_y <= fraction;
                        else
                            fraction_x <= fraction;
                        neighbour <= next_axis;
                        phase     <= P_SELECT;
                    end

                    P_EMIT: begin
                        tile_valid  <= 1'b1;
                        list_region <= region;
                        list_tiles  <= list_tiles + 11'd1;
                        if (result_blank) begin
                            phase <= P_FINAL;
                        end else if (list_count == 3'd0) begin
                            position <= 3'd0;
                            phase    <= P_INSERT;
                        end else begin
                            entry_index <= list_count[1:0] - 2'd1;
                            phase       <= P_ENTRY;
                        end
                    end

                    P_ENTRY: begin
                        if (gap_decides) begin
                            align      <= 11'd0;
                            sticky     <= 1'b0;
                            score_plus  <= {46'd0, ~weight_gap[10]};
                            score_minus <= 46'd0;
                            phase      <= P_ALIGN;
                        end else begin
                            acc      <= 49'd0;
                            shf      <= {1'b0, entry_c, 30'd0};
                            opd      <= {33'd0, entry_c};
                            dividing <= 1'b0;
                            steps    <= 6'd16;
                            running  <= 1'b1;
                            phase    <= P_KEY;
                        end
                    end

                    P_KEY: begin
                        score_centre <= acc[45:0];
                        acc      <= 49'd0;
                        shf      <= {entry_energy, 30'd0};
                        opd      <= {18'd0, best_key};
                        steps    <= 6'd16;
                        running  <= 1'b1;
                        phase    <= P_LEFT;
                    end

                    P_LEFT: begin
                        score_plus <= {1'b0, acc[45:0]};
                        acc      <= 49'd0;
                        shf      <= {best_energy, 30'd0};
                        opd      <= {2'd0, score_centre};
                        steps    <= 6'd16;
                        running  <= 1'b1;
                        phase    <= P_RIGHT;
                    end

                    P_RIGHT: begin
                        score_minus <= acc[45:0];
                        align       <= gap_magnitude;
                        align_left  <= weight_gap[10];
                        sticky      <= 1'b0;
                        phase       <= P_ALIGN;
                    end

                    P_ALIGN: begin
                        if (align != 11'd0) begin
                            align <= align - 11'd1;
                            if (align_left) begin
                                score_plus <= score_plus >> 1;
                                sticky     <= sticky | score_plus[0];
                            end else begin
                                score_minus <= score_minus >> 1;
                            end
                        end else if (aligned_above & (entry_index != 2'd0)) begin
                            entry_index <= entry_index - 2'd1;
                            phase       <= P_ENTRY;
                        end else begin
                            position <= aligned_above ? 3'd0 : {1'b0, entry_index} + 3'd1;
                            phase    <= P_INSERT;
                        end
                    end

                    P_INSERT: begin
                        if (position == 3'd0)
                            entry0 <= new_entry;
                        if (position <= 3'd1)
                            entry1 <= (position == 3'd1) ? new_entry : entry0;
                        if (position <= 3'd2)
                            entry2 <= (position == 3'd2) ? new_entry : entry1;
                        if (position <= 3'd3)
                            entry3 <= (position == 3'd3) ? new_entry : entry2;
                        if ((position != 3'd4) & (list_count != 3'd4))
                            list_count <= list_count + 3'd1;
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
                entry0     <= 83'd0;
                entry1     <= 83'd0;
                entry2     <= 83'd0;
                entry3     <= 83'd0;
            end
        end
    end

    // record beats
    wire [3:0]  kind_tile  = 4'h1;
    wire [3:0]  kind_peak  = 4'h3;
    wire        show       = ~result_blank;

    assign tile_beat0 = {kind_tile, overflow, no_fit_y & show, no_fit_x & show, result_empty,
                         6'd0, pos_y, pos_x, region,
                         best_offset & {8{show}}, fraction_y & {8{show}}, fraction_x & {8{show}}, 8'd0};
    assign tile_beat1 = {kind_tile, 12'd0, 1'b0, best_c & {15{show}}, best_energy & {16{show}},
                         exp_c & {8{show}}, exp_e & {8{show}}};

    wire [3:0]  beat_entry = region_sel - 4'd1;

    reg  [82:0] entry_out;
    reg         entry_present;
    always @(*) begin
        case (beat_entry[2:1])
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
