module fncc #(
    parameter FFT_WIDTH = 16
) (
    input  wire        clk_core,
    input  wire        clk_ctrl,
    input  wire        rst_core_n,
    input  wire        rst_ctrl_n,

    input  wire        map_valid,
    output wire        map_ready,
    input  wire [63:0] map_data,
    input  wire        map_last,

    input  wire        tpl_valid,
    output wire        tpl_ready,
    input  wire [31:0] tpl_data,
    input  wire        tpl_last,

    output wire        res_valid,
    input  wire        res_ready,
    output wire [63:0] res_data,
    output wire        res_last,

    input  wire        reg_req,
    output wire        reg_ack,
    input  wire        reg_write,
    input  wire [5:0]  reg_addr,
    input  wire [31:0] reg_wdata,
    output wire [31:0] reg_rdata,

    input  wire        bist_en,
    input  wire [3:0]  bist_sel,
    input  wire [8:0]  bist_addr,
    input  wire [63:0] bist_din,
    input  wire [63:0] bist_bm,
    input  wire        bist_men,
    input  wire        bist_wen,
    input  wire        bist_ren,
    output wire [63:0] bist_dout,

    input  wire        scan_en,
    input  wire        test_mode,
    input  wire [7:0]  scan_in,
    output wire [7:0]  scan_out
);

    localparam W = FFT_WIDTH;

    // chains are stitched in implementation
    assign scan_out = 8'd0;

    // resets
    wire core_rst_n;
    wire ctrl_rst_n;
    wire ctrl_rst_core_n;
    wire core_rst_ctrl_n;
    wire datapath_rst_n;
    wire bist_hold;
    wire bist_active;

    reset_sync u_core_reset (
        .clk       (clk_core),
        .rst_in_n  (rst_core_n),
        .test_mode (test_mode),
        .rst_out_n (core_rst_n)
    );

    reset_sync u_ctrl_reset (
        .clk       (clk_ctrl),
        .rst_in_n  (rst_ctrl_n),
        .test_mode (test_mode),
        .rst_out_n (ctrl_rst_n)
    );

    reset_sync u_ctrl_reset_core (
        .clk       (clk_core),
        .rst_in_n  (rst_ctrl_n),
        .test_mode (test_mode),
        .rst_out_n (ctrl_rst_core_n)
    );

    reset_sync u_core_reset_ctrl (
        .clk       (clk_ctrl),
        .rst_in_n  (rst_core_n),
        .test_mode (test_mode),
        .rst_out_n (core_rst_ctrl_n)
    );

    // control registers
    wire [5:0]  cfg_width;
    wire [5:0]  cfg_height;
    wire [31:0] cfg_floor;
    wire [8:0]  cfg_mask_min;
    wire        cfg_done;
    wire        status_tpl_valid;
    wire        status_region_active;
    wire        status_busy;
    wire [10:0] status_tiles;
    wire        refused_event;
    wire        map_frame;
    wire        tpl_frame;
    wire        overflow_event;

    control_regs u_control_regs (
        .clk_ctrl          (clk_ctrl),
        .ctrl_rst_n        (ctrl_rst_n),
        .clk_core          (clk_core),
        .core_rst_n        (core_rst_n),
        .ctrl_rst_core_n   (ctrl_rst_core_n),
        .core_rst_ctrl_n   (core_rst_ctrl_n),
        .reg_req           (reg_req),
        .reg_ack           (reg_ack),
        .reg_write         (reg_write),
        .reg_addr          (reg_addr),
        .reg_wdata         (reg_wdata),
        .reg_rdata         (reg_rdata),
        .cfg_width         (cfg_width),
        .cfg_height        (cfg_height),
        .cfg_floor         (cfg_floor),
        .cfg_mask_min      (cfg_mask_min),
        .cfg_done          (cfg_done),
        .tpl_valid         (status_tpl_valid),
        .region_active     (status_region_active),
        .busy              (status_busy),
        .bist_active       (bist_active),
        .tiles             (status_tiles),
        .tpl_refused_event (refused_event),
        .map_frame_event   (map_frame),
        .tpl_frame_event   (tpl_frame),
        .overflow_event    (overflow_event)
    );

    // memory test port
    wire        mbist_en;
    wire [8:0]  mbist_men;
    wire        mbist_wen;
    wire        mbist_ren;
    wire [8:0]  mbist_addr;
    wire [63:0] mbist_din;
    wire [63:0] mbist_bm;
    wire [31:0] tr_rdata;
    wire [31:0] ms0_rdata;
    wire [31:0] ms1_rdata;
    wire [63:0] ts0_rdata;
    wire [63:0] ts1_rdata;
    wire [31:0] en_rdata;

    bist_port u_bist_port (
        .clk            (clk_core),
        .rst_n          (core_rst_n),
        .test_mode      (test_mode),
        .bist_en        (bist_en),
        .bist_sel       (bist_sel),
        .bist_addr      (bist_addr),
        .bist_din       (bist_din),
        .bist_bm        (bist_bm),
        .bist_men       (bist_men),
        .bist_wen       (bist_wen),
        .bist_ren       (bist_ren),
        .bist_dout      (bist_dout),
        .mbist_en       (mbist_en),
        .mbist_men      (mbist_men),
        .mbist_wen      (mbist_wen),
        .mbist_ren      (mbist_ren),
        .mbist_addr     (mbist_addr),
        .mbist_din      (mbist_din),
        .mbist_bm       (mbist_bm),
        .tr_rdata       (tr_rdata),
        .ms0_rdata      (ms0_rdata),
        .ms1_rdata      (ms1_rdata),
        .ts0_rdata      (ts0_rdata),
        .ts1_rdata      (ts1_rdata),
        .en_rdata       (en_rdata),
        .datapath_rst_n (datapath_rst_n),
        .bist_hold      (bist_hold),
        .bist_active    (bist_active)
    );

    // loaders
    wire         tile_allow;
    wire         tile_start;
    wire         tpl_allow;
    wire         tpl_start;
    wire         tpl_done;
    wire         tpl_refused;
    wire [8:0]   mask_count;
    wire [8:0]   mask_min;
    wire         flush;
    wire         tile_point_valid;
    wire         tile_point_first;
    wire         tile_point_last;
    wire [W-1:0] tile_point_re;
    wire [W-1:0] tile_point_im;
    wire         tpl_point_valid;
    wire         tpl_point_first;
    wire         tpl_point_last;
    wire [W-1:0] tpl_point_re;
    wire [W-1:0] tpl_point_im;

    tile_loader #(
        .W (W)
    ) u_tile_loader (
        .clk        (clk_core),
        .rst_n      (datapath_rst_n),
        .map_valid  (map_valid),
        .map_ready  (map_ready),
        .map_data   (map_data),
        .map_last   (map_last),
        .tile_allow (tile_allow),
        .flush      (flush),
        .tile_start (tile_start),
        .map_frame  (map_frame),
        .out_valid  (tile_point_valid),
        .out_first  (tile_point_first),
        .out_last   (tile_point_last),
        .out_re     (tile_point_re),
        .out_im     (tile_point_im)
    );

    template_loader #(
        .W (W)
    ) u_template_loader (
        .clk         (clk_core),
        .rst_n       (datapath_rst_n),
        .tpl_valid   (tpl_valid),
        .tpl_ready   (tpl_ready),
        .tpl_data    (tpl_data),
        .tpl_last    (tpl_last),
        .tpl_allow   (tpl_allow),
        .flush       (flush),
        .mask_min    (mask_min),
        .tpl_start   (tpl_start),
        .tpl_done    (tpl_done),
        .mask_count  (mask_count),
        .tpl_refused (tpl_refused),
        .tpl_frame   (tpl_frame),
        .out_valid   (tpl_point_valid),
        .out_first   (tpl_point_first),
        .out_last    (tpl_point_last),
        .out_re      (tpl_point_re),
        .out_im      (tpl_point_im)
    );

    // row engine
    wire         row_valid;
    wire         row_first;
    wire         row_last;
    wire [W-1:0] row_re;
    wire [W-1:0] row_im;
    wire         row_inverse;
    wire         row_halve;
    wire         row_out_valid;
    wire         row_out_first;
    wire         row_out_last;
    wire [4:0]   row_out_bin;
    wire [W-1:0] row_out_re;
    wire [W-1:0] row_out_im;
    wire         row_out_overflow;
    wire         row_busy;

    sdf_fft32 #(
        .W (W)
    ) u_row_fft (
        .clk          (clk_core),
        .rst_n        (datapath_rst_n),
        .test_mode    (test_mode),
        .in_valid     (row_valid),
        .in_first     (row_first),
        .in_last      (row_last),
        .in_inverse   (row_inverse),
        .in_halve     (row_halve),
        .in_shift     (4'd0),
        .in_re        (row_re),
        .in_im        (row_im),
        .out_valid    (row_out_valid),
        .out_first    (row_out_first),
        .out_last     (row_out_last),
        .out_bin      (row_out_bin),
        .out_re       (row_out_re),
        .out_im       (row_out_im),
        .out_overflow (row_out_overflow),
        .busy         (row_busy)
    );

    // exponent bookkeeping between the stores and the transpose buffer
    wire [3:0]   template_norm;
    wire [3:0]   spectrum_norm;
    wire [7:0]   mask_product_shift;
    wire [7:0]   template_product_shift;
    wire [7:0]   pick_ec;
    wire [7:0]   pick_ee;

    // row engine to transpose buffer, across the inside corner
    localparam POINT_BITS = 2 * W + 7;

    wire                  row_link_valid;
    wire [POINT_BITS-1:0] row_link_data;
    wire                  tr_in_valid;
    wire [POINT_BITS-1:0] tr_in_data;

    stream_stage #(
        .WIDTH (POINT_BITS)
    ) u_row_out_stage (
        .clk       (clk_core),
        .rst_n     (datapath_rst_n),
        .in_valid  (row_out_valid),
        .in_data   ({row_out_first, row_out_last, row_out_bin, row_out_re, row_out_im}),
        .out_valid (row_link_valid),
        .out_data  (row_link_data)
    );

    stream_stage #(
        .WIDTH (POINT_BITS)
    ) u_tr_in_stage (
        .clk       (clk_core),
        .rst_n     (datapath_rst_n),
        .in_valid  (row_link_valid),
        .in_data   (row_link_data),
        .out_valid (tr_in_valid),
        .out_data  (tr_in_data)
    );

    // transpose buffer
    wire         write_buffer;
    wire         write_done;
    wire         read_start;
    wire         read_buffer;
    wire [1:0]   read_kind;
    wire         read_busy;
    wire         tr_out_valid;
    wire         tr_out_first;
    wire         tr_out_last;
    wire [W-1:0] tr_out_re;
    wire [W-1:0] tr_out_im;
    wire         tr_out_inverse;
    wire         tr_out_halve;
    wire [3:0]   tr_out_shift;

    transpose_buffer #(
        .W (W)
    ) u_transpose (
        .clk                    (clk_core),
        .rst_n                  (datapath_rst_n),
        .write_buffer           (write_buffer),
        .in_valid               (tr_in_valid),
        .in_first               (tr_in_data[2*W+6]),
        .in_last                (tr_in_data[2*W+5]),
        .in_bin                 (tr_in_data[2*W+4:2*W]),
        .in_re                  (tr_in_data[2*W-1:W]),
        .in_im                  (tr_in_data[W-1:0]),
        .write_done             (write_done),
        .read_start             (read_start),
        .read_buffer            (read_buffer),
        .read_kind              (read_kind),
        .read_busy              (read_busy),
        .out_valid              (tr_out_valid),
        .out_first              (tr_out_first),
        .out_last               (tr_out_last),
        .out_re                 (tr_out_re),
        .out_im                 (tr_out_im),
        .out_inverse            (tr_out_inverse),
        .out_halve              (tr_out_halve),
        .out_shift              (tr_out_shift),
        .mask_count             (mask_count),
        .template_norm          (template_norm),
        .spectrum_norm          (spectrum_norm),
        .mask_product_shift     (mask_product_shift),
        .template_product_shift (template_product_shift),
        .tile_ec                (pick_ec),
        .tile_ee                (pick_ee),
        .mbist_en               (mbist_en),
        .mbist_men              (mbist_men[3:0]),
        .mbist_wen              (mbist_wen),
        .mbist_ren              (mbist_ren),
        .mbist_addr             (mbist_addr),
        .mbist_din              (mbist_din[31:0]),
        .mbist_bm               (mbist_bm[31:0]),
        .tr_rdata               (tr_rdata)
    );

    // transpose buffer to column engine, across the inside corner
    localparam COLUMN_BITS = 2 * W + 8;

    wire                   tr_link_valid;
    wire [COLUMN_BITS-1:0] tr_link_data;
    wire                   col_valid;
    wire [COLUMN_BITS-1:0] col_data;

    stream_stage #(
        .WIDTH (COLUMN_BITS)
    ) u_tr_out_stage (
        .clk       (clk_core),
        .rst_n     (datapath_rst_n),
        .in_valid  (tr_out_valid),
        .in_data   ({tr_out_first, tr_out_last, tr_out_inverse, tr_out_halve, tr_out_shift, tr_out_re, tr_out_im}),
        .out_valid (tr_link_valid),
        .out_data  (tr_link_data)
    );

    stream_stage #(
        .WIDTH (COLUMN_BITS)
    ) u_col_in_stage (
        .clk       (clk_core),
        .rst_n     (datapath_rst_n),
        .in_valid  (tr_link_valid),
        .in_data   (tr_link_data),
        .out_valid (col_valid),
        .out_data  (col_data)
    );

    // column engine
    wire         col_out_valid;
    wire         col_out_first;
    wire         col_out_last;
    wire [4:0]   col_out_bin;
    wire [W-1:0] col_out_re;
    wire [W-1:0] col_out_im;
    wire         col_out_overflow;

    sdf_fft32 #(
        .W (W)
    ) u_col_fft (
        .clk          (clk_core),
        .rst_n        (datapath_rst_n),
        .test_mode    (test_mode),
        .in_valid     (col_valid),
        .in_first     (col_data[2*W+7]),
        .in_last      (col_data[2*W+6]),
        .in_inverse   (col_data[2*W+5]),
        .in_halve     (col_data[2*W+4]),
        .in_shift     (col_data[2*W+3:2*W]),
        .in_re        (col_data[2*W-1:W]),
        .in_im        (col_data[W-1:0]),
        .out_valid    (col_out_valid),
        .out_first    (col_out_first),
        .out_last     (col_out_last),
        .out_bin      (col_out_bin),
        .out_re       (col_out_re),
        .out_im       (col_out_im),
        .out_overflow (col_out_overflow),
        .busy         ()
    );

    // column engine to spectrum band, across the inside corner
    wire                  col_link_valid;
    wire [POINT_BITS-1:0] col_link_data;
    wire                  band_valid;
    wire [POINT_BITS-1:0] band_data;

    stream_stage #(
        .WIDTH (POINT_BITS)
    ) u_col_out_stage (
        .clk       (clk_core),
        .rst_n     (datapath_rst_n),
        .in_valid  (col_out_valid),
        .in_data   ({col_out_first, col_out_last, col_out_bin, col_out_re, col_out_im}),
        .out_valid (col_link_valid),
        .out_data  (col_link_data)
    );

    stream_stage #(
        .WIDTH (POINT_BITS)
    ) u_band_in_stage (
        .clk       (clk_core),
        .rst_n     (datapath_rst_n),
        .in_valid  (col_link_valid),
        .in_data   (col_link_data),
        .out_valid (band_valid),
        .out_data  (band_data)
    );

    // spectrum multiplier and template splitter
    wire         store_start;
    wire         store_mask;
    wire         product_start;
    wire         multiplier_busy;
    wire         product_valid;
    wire         product_first;
    wire         product_last;
    wire [W-1:0] product_re;
    wire [W-1:0] product_im;
    wire         product_overflow;
    wire         split_start;
    wire         split_done;
    wire         split_active;
    wire [1:0]   split_ms_ren;
    wire [8:0]   split_ms_addr0;
    wire [8:0]   split_ms_addr1;
    wire [1:0]   split_ts_wen;
    wire [8:0]   split_ts_addr;
    wire [63:0]  split_ts_wdata;

    spectrum_multiplier #(
        .W (W)
    ) u_multiplier (
        .clk            (clk_core),
        .rst_n          (datapath_rst_n),
        .in_valid       (band_valid),
        .in_first       (band_data[2*W+6]),
        .in_last        (band_data[2*W+5]),
        .in_bin         (band_data[2*W+4:2*W]),
        .in_re          (band_data[2*W-1:W]),
        .in_im          (band_data[W-1:0]),
        .store_start    (store_start),
        .store_mask     (store_mask),
        .product_start  (product_start),
        .busy           (multiplier_busy),
        .out_valid      (product_valid),
        .out_first      (product_first),
        .out_last       (product_last),
        .out_re         (product_re),
        .out_im         (product_im),
        .out_overflow   (product_overflow),
        .mask_shift     (mask_product_shift),
        .template_shift (template_product_shift),
        .spectrum_norm  (spectrum_norm),
        .split_active   (split_active),
        .split_ms_ren   (split_ms_ren),
        .split_ms_addr0 (split_ms_addr0),
        .split_ms_addr1 (split_ms_addr1),
        .split_ts_wen   (split_ts_wen),
        .split_ts_addr  (split_ts_addr),
        .split_ts_wdata (split_ts_wdata),
        .mbist_en       (mbist_en),
        .mbist_men      (mbist_men[7:4]),
        .mbist_wen      (mbist_wen),
        .mbist_ren      (mbist_ren),
        .mbist_addr     (mbist_addr),
        .mbist_din      (mbist_din),
        .mbist_bm       (mbist_bm),
        .ms0_rdata      (ms0_rdata),
        .ms1_rdata      (ms1_rdata),
        .ts0_rdata      (ts0_rdata),
        .ts1_rdata      (ts1_rdata)
    );

    template_splitter #(
        .W (W)
    ) u_splitter (
        .clk            (clk_core),
        .rst_n          (datapath_rst_n),
        .start          (split_start),
        .flush          (flush),
        .done           (split_done),
        .template_norm  (template_norm),
        .split_active   (split_active),
        .split_ms_ren   (split_ms_ren),
        .split_ms_addr0 (split_ms_addr0),
        .split_ms_addr1 (split_ms_addr1),
        .split_ts_wen   (split_ts_wen),
        .split_ts_addr  (split_ts_addr),
        .split_ts_wdata (split_ts_wdata),
        .ms0_rdata      (ms0_rdata),
        .ms1_rdata      (ms1_rdata)
    );

    // multiplier to row engine, across the inside corner
    localparam PRODUCT_BITS = 2 * W + 3;

    wire                    product_link_valid;
    wire [PRODUCT_BITS-1:0] product_link_data;
    wire                    row_product_valid;
    wire [PRODUCT_BITS-1:0] row_product_data;

    stream_stage #(
        .WIDTH (PRODUCT_BITS)
    ) u_product_out_stage (
        .clk       (clk_core),
        .rst_n     (datapath_rst_n),
        .in_valid  (product_valid),
        .in_data   ({product_overflow, product_first, product_last, product_re, product_im}),
        .out_valid (product_link_valid),
        .out_data  (product_link_data)
    );

    stream_stage #(
        .WIDTH (PRODUCT_BITS)
    ) u_row_in_stage (
        .clk       (clk_core),
        .rst_n     (datapath_rst_n),
        .in_valid  (product_link_valid),
        .in_data   (product_link_data),
        .out_valid (row_product_valid),
        .out_data  (row_product_data)
    );

    // normalizer
    wire         mask_start;
    wire         template_start;
    wire         normalizer_busy;
    wire         pick_valid;
    wire         pick_first;
    wire         pick_last;
    wire [3:0]   pick_dy;
    wire [3:0]   pick_dx;
    wire [15:0]  pick_c;
    wire [15:0]  pick_energy;
    wire         picker_read_en;
    wire [7:0]   picker_read_addr;

    normalizer #(
        .W (W)
    ) u_normalizer (
        .clk            (clk_core),
        .rst_n          (datapath_rst_n),
        .in_valid       (col_out_valid),
        .in_first       (col_out_first),
        .in_last        (col_out_last),
        .in_bin         (col_out_bin),
        .in_re          (col_out_re),
        .in_im          (col_out_im),
        .mask_start     (mask_start),
        .template_start (template_start),
        .mask_count     (mask_count),
        .flush          (flush),
        .busy           (normalizer_busy),
        .pick_valid     (pick_valid),
        .pick_first     (pick_first),
        .pick_last      (pick_last),
        .pick_dy        (pick_dy),
        .pick_dx        (pick_dx),
        .pick_c         (pick_c),
        .pick_energy    (pick_energy),
        .read_en        (picker_read_en),
        .read_addr      (picker_read_addr),
        .mbist_en       (mbist_en),
        .mbist_men      (mbist_men[8]),
        .mbist_wen      (mbist_wen),
        .mbist_ren      (mbist_ren),
        .mbist_addr     (mbist_addr[7:0]),
        .mbist_din      (mbist_din[31:0]),
        .mbist_bm       (mbist_bm[31:0]),
        .en_rdata       (en_rdata)
    );

    // peak picker and result port
    wire [4:0]   pick_tile_x;
    wire [4:0]   pick_tile_y;
    wire         pick_final;
    wire         pick_overflow;
    wire [7:0]   pick_region;
    wire [31:0]  pick_floor;
    wire         read_grant;
    wire         list_clear;
    wire         picker_busy;
    wire         tile_result_valid;
    wire [63:0]  tile_beat0;
    wire [63:0]  tile_beat1;
    wire         region_valid;
    wire [3:0]   region_sel;
    wire [63:0]  region_beat;
    wire [1:0]   free_entries;
    wire         records_waiting;
    wire         region_taken;

    peak_picker u_picker (
        .clk           (clk_core),
        .rst_n         (core_rst_n),
        .flush         (flush),
        .list_clear    (list_clear),
        .pick_valid    (pick_valid),
        .pick_first    (pick_first),
        .pick_last     (pick_last),
        .pick_dy       (pick_dy),
        .pick_dx       (pick_dx),
        .pick_c        (pick_c),
        .pick_energy   (pick_energy),
        .tile_ec       (pick_ec),
        .tile_ee       (pick_ee),
        .tile_floor    (pick_floor),
        .tile_x        (pick_tile_x),
        .tile_y        (pick_tile_y),
        .tile_region   (pick_region),
        .tile_final    (pick_final),
        .tile_overflow (pick_overflow),
        .read_grant    (read_grant),
        .read_en       (picker_read_en),
        .read_addr     (picker_read_addr),
        .en_rdata      (en_rdata),
        .busy          (picker_busy),
        .tile_valid    (tile_result_valid),
        .tile_beat0    (tile_beat0),
        .tile_beat1    (tile_beat1),
        .region_valid  (region_valid),
        .region_sel    (region_sel),
        .region_beat   (region_beat)
    );

    assign overflow_event = tile_result_valid & tile_beat0[59];

    result_port u_result_port (
        .clk          (clk_core),
        .rst_n        (core_rst_n),
        .res_valid    (res_valid),
        .res_ready    (res_ready),
        .res_data     (res_data),
        .res_last     (res_last),
        .tile_valid   (tile_result_valid),
        .tile_beat0   (tile_beat0),
        .tile_beat1   (tile_beat1),
        .region_valid (region_valid),
        .region_sel   (region_sel),
        .region_beat  (region_beat),
        .free_entries (free_entries),
        .waiting      (records_waiting),
        .region_taken (region_taken)
    );

    // pass sequencer
    pass_sequencer #(
        .W (W)
    ) u_sequencer (
        .clk               (clk_core),
        .rst_n             (core_rst_n),
        .hold              (bist_hold),
        .cfg_width         (cfg_width),
        .cfg_height        (cfg_height),
        .cfg_floor         (cfg_floor),
        .cfg_mask_min      (cfg_mask_min),
        .cfg_done          (cfg_done),
        .tile_allow        (tile_allow),
        .tile_start        (tile_start),
        .tpl_allow         (tpl_allow),
        .tpl_start         (tpl_start),
        .tpl_done          (tpl_done),
        .tpl_refused       (tpl_refused),
        .mask_min          (mask_min),
        .flush             (flush),
        .tile_valid        (tile_point_valid),
        .tile_first        (tile_point_first),
        .tile_last         (tile_point_last),
        .tile_re           (tile_point_re),
        .tile_im           (tile_point_im),
        .tpl_point_valid   (tpl_point_valid),
        .tpl_point_first   (tpl_point_first),
        .tpl_point_last    (tpl_point_last),
        .tpl_point_re      (tpl_point_re),
        .tpl_point_im      (tpl_point_im),
        .product_valid     (row_product_valid),
        .product_first     (row_product_data[2*W+1]),
        .product_last      (row_product_data[2*W]),
        .product_re        (row_product_data[2*W-1:W]),
        .product_im        (row_product_data[W-1:0]),
        .product_overflow  (row_product_data[2*W+2]),
        .row_valid         (row_valid),
        .row_first         (row_first),
        .row_last          (row_last),
        .row_re            (row_re),
        .row_im            (row_im),
        .row_inverse       (row_inverse),
        .row_halve         (row_halve),
        .row_out_valid     (row_out_valid),
        .row_out_last      (row_out_last),
        .row_out_overflow  (row_out_overflow),
        .row_busy          (row_busy),
        .write_buffer      (write_buffer),
        .write_done        (write_done),
        .read_start        (read_start),
        .read_buffer       (read_buffer),
        .read_kind         (read_kind),
        .read_busy         (read_busy),
        .col_in_valid      (col_valid),
        .col_in_first      (col_data[2*W+7]),
        .col_out_valid     (col_out_valid),
        .col_out_last      (col_out_last),
        .col_out_overflow  (col_out_overflow),
        .store_start       (store_start),
        .store_mask        (store_mask),
        .product_start     (product_start),
        .multiplier_busy   (multiplier_busy),
        .split_start       (split_start),
        .split_done        (split_done),
        .mask_start        (mask_start),
        .template_start    (template_start),
        .normalizer_busy   (normalizer_busy),
        .pick_tile_x       (pick_tile_x),
        .pick_tile_y       (pick_tile_y),
        .pick_final        (pick_final),
        .pick_overflow     (pick_overflow),
        .pick_region       (pick_region),
        .pick_floor        (pick_floor),
        .read_grant        (read_grant),
        .list_clear        (list_clear),
        .picker_busy       (picker_busy),
        .picker_tile_valid (tile_result_valid),
        .free_entries      (free_entries),
        .records_waiting   (records_waiting),
        .region_taken      (region_taken),
        .tpl_valid         (status_tpl_valid),
        .region_active     (status_region_active),
        .busy              (status_busy),
        .tiles             (status_tiles),
        .refused_event     (refused_event)
    );


endmodule
