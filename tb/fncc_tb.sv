`timescale 1ns/1ps

module fncc_tb;

  localparam int MAP_WORDS = 16384;
  localparam int TPL_WORDS = 4096;
  localparam int EXP_WORDS = 4096;
  localparam int PLAN_WORDS = 256;
  localparam int MAX_REGIONS = PLAN_WORDS / 8;
  localparam int MAX_TILES = 64;
  localparam int LATENCY_LIMIT = 6000;
  localparam int INTERVAL_LIMIT = 4400;
  localparam int STATUS_LAG = 20;
  localparam int CONFIG_RESTORE = 50;
  localparam int CORE_RESTORE = 17;
  localparam int CONFIG_LAG_OFFER = 22;

  // bench-made plan entries, template and image
  localparam int BENCH_REGION = 16;
  localparam int BENCH_TEMPLATE = 31;
  localparam int BENCH_IMAGE = MAP_WORDS - 128;

  localparam logic [5:0] ADDR_ID = 6'h00;
  localparam logic [5:0] ADDR_REGION = 6'h01;
  localparam logic [5:0] ADDR_FLOOR = 6'h02;
  localparam logic [5:0] ADDR_MASK_MIN = 6'h03;
  localparam logic [5:0] ADDR_STATUS = 6'h04;
  localparam logic [5:0] ADDR_ERROR = 6'h05;
  localparam logic [5:0] ADDR_TILES = 6'h06;

  localparam logic [31:0] ID_VALUE = 32'h464E4301;
  localparam logic [31:0] REGION_RESET = 32'h00002020;
  localparam logic [31:0] FLOOR_RESET = 32'h00000100;
  localparam logic [31:0] MASK_MIN_RESET = 32'h00000020;

  localparam logic [31:0] ST_TPL_VALID = 32'h1;
  localparam logic [31:0] ST_REGION_ACTIVE = 32'h2;
  localparam logic [31:0] ST_BUSY = 32'h4;
  localparam logic [31:0] ST_CONFIG_DONE = 32'h8;
  localparam logic [31:0] ST_BIST = 32'h10;

  localparam logic [31:0] ERR_TPL_REFUSED = 32'h1;
  localparam logic [31:0] ERR_MAP_FRAME = 32'h2;
  localparam logic [31:0] ERR_TPL_FRAME = 32'h4;

  logic clk_core = 1'b0;
  logic clk_ctrl = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_ctrl_n = 1'b1;

  logic map_valid = 1'b0;
  logic [63:0] map_data = 64'd0;
  logic map_last = 1'b0;
  wire map_ready;

  logic tpl_valid = 1'b0;
  logic [31:0] tpl_data = 32'd0;
  logic tpl_last = 1'b0;
  wire tpl_ready;

  wire res_valid;
  logic res_ready = 1'b0;
  wire [63:0] res_data;
  wire res_last;

  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [5:0] reg_addr = 6'd0;
  logic [31:0] reg_wdata = 32'd0;
  wire reg_ack;
  wire [31:0] reg_rdata;

  logic bist_en = 1'b0;
  logic [3:0] bist_sel = 4'd0;
  logic [8:0] bist_addr = 9'd0;
  logic [63:0] bist_din = 64'd0;
  logic [63:0] bist_bm = 64'd0;
  logic bist_men = 1'b0;
  logic bist_wen = 1'b0;
  logic bist_ren = 1'b0;
  wire [63:0] bist_dout;

  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = 8'd0;
  wire [7:0] scan_out;

  fncc dut (
    .clk_core(clk_core),
    .clk_ctrl(clk_ctrl),
    .rst_core_n(rst_core_n),
    .rst_ctrl_n(rst_ctrl_n),
    .map_valid(map_valid),
    .map_ready(map_ready),
    .map_data(map_data),
    .map_last(map_last),
    .tpl_valid(tpl_valid),
    .tpl_ready(tpl_ready),
    .tpl_data(tpl_data),
    .tpl_last(tpl_last),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_data(res_data),
    .res_last(res_last),
    .reg_req(reg_req),
    .reg_ack(reg_ack),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .bist_en(bist_en),
    .bist_sel(bist_sel),
    .bist_addr(bist_addr),
    .bist_din(bist_din),
    .bist_bm(bist_bm),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_dout(bist_dout),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run selection

  string test_name = "";
  real core_period_ns = 8.333;
  real ctrl_period_ns = 20.0;
  real ctrl_phase_ns = 0.0;
  int name_hash = 0;
  bit clocks_on = 1'b0;

  // error reporting

  longint cycle = 0;
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    $display("ERROR at %0.3f ns, core cycle %0d: %s (%s)", $realtime, cycle, message, port_state());
    if (errors >= 12) begin
      $display("BENCH FAIL: %0d errors", errors);
      $finish;
    end
  endfunction

  function automatic string port_state();
    return $sformatf("map %0d/%0d, tpl %0d/%0d, res %0d/%0d, %0d beats due",
                     map_valid, map_ready, tpl_valid, tpl_ready, res_valid, res_ready, expect_q.size());
  endfunction

  function automatic void note(string message);
    $display("[%0d] %s", cycle, message);
  endfunction

  // clocks

  initial begin : core_clock
    int high_ps;
    int low_ps;
    wait (clocks_on);
    high_ps = $rtoi(core_period_ns * 500.0);
    low_ps = $rtoi(core_period_ns * 1000.0 + 0.5) - high_ps;
    forever begin
      #(high_ps / 1000.0) clk_core = 1'b1;
      #(low_ps / 1000.0) clk_core = 1'b0;
    end
  end

  initial begin : ctrl_clock
    wait (clocks_on);
    #(ctrl_phase_ns);
    forever begin
      #(ctrl_period_ns / 2.0) clk_ctrl = 1'b1;
      #(ctrl_period_ns / 2.0) clk_ctrl = 1'b0;
    end
  end

  // case data

  logic [63:0] map_mem [0:MAP_WORDS-1];
  logic [31:0] tpl_mem [0:TPL_WORDS-1];
  logic [63:0] exp_mem [0:EXP_WORDS-1];
  logic [31:0] plan_mem [0:PLAN_WORDS-1];

  function automatic logic [31:0] plan(int region, int field);
    return plan_mem[8 * region + field];
  endfunction

  function automatic int region_width(int region);
    return int'(plan(region, 6) & 32'hff);
  endfunction

  function automatic int region_height(int region);
    return int'((plan(region, 6) >> 8) & 32'hff);
  endfunction

  function automatic int region_tiles(int region);
    return region_width(region) * region_height(region);
  endfunction

  function automatic bit region_refused(int region);
    return (plan(region, 7) & 32'h1) != 32'd0;
  endfunction

  function automatic int template_base(int region);
    return 128 * int'(plan(region, 3));
  endfunction

  function automatic int record_base(int region);
    return int'(plan(region, 5));
  endfunction

  // Tiles step by 16 pixels, so a region is stored once as an image of
  // (16 * width + 16) by (16 * height + 16) pixels, eight pixels a word.
  function automatic logic [63:0] tile_word(int region, int tile, int beat);
    int width;
    int stride;
    int tile_x;
    int tile_y;
    width = region_width(region);
    stride = 2 * width + 2;
    tile_x = tile % width;
    tile_y = tile / width;
    return map_mem[int'(plan(region, 4)) + (16 * tile_y + beat / 4) * stride + 2 * tile_x + beat % 4];
  endfunction

  // jobs for the port agents

  typedef struct {
    int region;
    int tile;
    int stop_beat;
    int pause_beat;
    int pause_cycles;
    int last_beat;
    int extra_last_beat;
    bit irregular;
  } job_t;

  job_t map_jobs [$];
  job_t tpl_jobs [$];

  function automatic job_t tile_job(int region, int tile);
    job_t job;
    job.region = region;
    job.tile = tile;
    job.stop_beat = 128;
    job.pause_beat = -1;
    job.pause_cycles = 0;
    job.last_beat = 127;
    job.extra_last_beat = -1;
    job.irregular = 1'b0;
    return job;
  endfunction

  function automatic job_t template_job(int region);
    return tile_job(region, 0);
  endfunction

  // bench state shared by agents, monitors and tests

  int core_epoch = 0;
  int ctrl_epoch = 0;
  bit core_reset_seen = 1'b0;
  bit ctrl_reset_seen = 1'b0;
  int core_release_edges = 0;
  int ctrl_release_edges = 0;

  bit map_busy = 1'b0;
  job_t map_job;
  int map_job_beats = 0;
  longint map_beats_total = 0;
  longint map_tile_start = 0;
  bit map_closed = 1'b1;
  longint map_idle_since = 0;

  bit tpl_busy = 1'b0;
  job_t tpl_job;
  int tpl_job_beats = 0;
  longint tpl_beats_total = 0;
  bit tpl_closed = 1'b0;
  bit tpl_unexpected = 1'b0;

  typedef struct {
    logic [63:0] data;
    bit last;
    int region;
    int tile;
  } expect_t;

  expect_t expect_q [$];
  longint res_beats_total = 0;
  int records_total = 0;
  bit res_hold = 1'b0;
  logic [63:0] res_hold_data = 64'd0;
  bit res_hold_last = 1'b0;
  int res_hold_epoch = 0;
  bit res_unexpected = 1'b0;
  longint res_ready_low_at = -1;
  int res_mode = 0;
  int res_stop_count = 0;
  logic [15:0] res_lfsr = 16'hace1;

  longint tile_first [MAX_REGIONS][MAX_TILES];
  longint tile_last [MAX_REGIONS][MAX_TILES];
  bit tile_done [MAX_REGIONS][MAX_TILES];
  int tile_beats [MAX_REGIONS][MAX_TILES];
  int template_beats [MAX_REGIONS];
  longint template_first [MAX_REGIONS];
  bit tile_recorded [MAX_REGIONS][MAX_TILES];
  bit region_done [MAX_REGIONS];
  int latency_max = 0;

  int bist_high_edges = 0;
  logic [63:0] bist_shadow [0:8][0:511];
  logic [63:0] bist_known [0:8][0:511];

  typedef struct {
    longint due;
    logic [63:0] data;
    logic [63:0] known;
  } bist_read_t;

  bist_read_t bist_reads [$];
  logic [63:0] bist_expect = 64'd0;
  logic [63:0] bist_expect_known = 64'd0;
  int bist_checked = 0;

  realtime release_at = 0.0;
  realtime core_edge_at = 0.0;
  realtime template_first_at [MAX_REGIONS];

  // tpl_ready around a control reset, which may still be high at the first
  // four core edges after the assertion
  localparam int CTRL_READY_EDGES = 4;
  int ctrl_low_edges = 0;
  int ctrl_low_ready = 0;
  realtime ready_after_ctrl = -1.0;

  // write chain
  bit chain_acked = 1'b0;
  realtime chain_acked_at = 0.0;

  // What the core reports, with the time from which the report is certain.
  // A field is unknown while the Interface chapter leaves its timing open.
  localparam int FIELD_TPL_VALID = 0;
  localparam int FIELD_REGION_ACTIVE = 1;
  localparam int FIELD_CONFIG_DONE = 2;
  localparam int FIELD_BIST = 3;
  localparam int FIELD_ERROR = 4;
  localparam int FIELD_TILES = 5;
  localparam int FIELDS = 6;

  bit field_known [FIELDS];
  int field_value [FIELDS];
  realtime field_since [FIELDS];
  int field_checks [FIELDS];
  bit polling = 1'b0;
  bit poller_done = 1'b0;
  bit bist_was_on = 1'b0;
  int bist_low_edges = 0;
  longint bist_low_cycle = 0;

  bit reg_ack_before = 1'b0;
  bit reg_req_before = 1'b0;
  bit reg_read_held = 1'b0;
  logic [31:0] reg_rdata_held = 32'd0;

  // resets

  always @(negedge rst_core_n) begin
    fields_unknown();
    core_epoch++;
    core_reset_seen = 1'b1;
    expect_q.delete();
    map_jobs.delete();
    tpl_jobs.delete();
    map_closed = 1'b1;
    tpl_closed = 1'b0;
    res_hold = 1'b0;
  end

  always @(negedge rst_ctrl_n) begin
    fields_unknown();
    ctrl_epoch++;
    ctrl_reset_seen = 1'b1;
    ctrl_low_edges = 0;
    ctrl_low_ready = 0;
  end

  always @(posedge rst_ctrl_n) begin
    ready_after_ctrl = -1.0;
    if (ctrl_low_ready > 0)
      note($sformatf("tpl_ready high at %0d of %0d core edges of the control reset",
                     ctrl_low_ready, ctrl_low_edges - CTRL_READY_EDGES));
  end

  // map agent

  task automatic drive_map(job_t job);
    int epoch;
    longint wanted;
    epoch = core_epoch;
    map_job = job;
    map_job_beats = 0;
    map_busy = 1'b1;
    for (int beat = 0; beat < job.stop_beat; beat++) begin
      if (beat == job.pause_beat || (job.irregular && beat % 5 == 2)) begin
        map_valid = 1'b0;
        repeat (beat == job.pause_beat ? job.pause_cycles : 3 + beat % 7) @(negedge clk_core);
        if (epoch != core_epoch) begin
          map_busy = 1'b0;
          return;
        end
      end
      map_data = tile_word(job.region, job.tile, beat);
      map_last = (beat == job.last_beat) || (beat == job.extra_last_beat);
      map_valid = 1'b1;
      wanted = map_beats_total + 1;
      do begin
        @(negedge clk_core);
        if (epoch != core_epoch) begin
          while (!rst_core_n) @(negedge clk_core);
          map_valid = 1'b0;
          map_last = 1'b0;
          map_busy = 1'b0;
          return;
        end
      end while (map_beats_total < wanted);
    end
    map_valid = 1'b0;
    map_last = 1'b0;
    map_busy = 1'b0;
  endtask

  initial begin : map_agent
    job_t job;
    forever begin
      @(negedge clk_core);
      while (map_jobs.size() > 0) begin
        job = map_jobs.pop_front();
        drive_map(job);
      end
    end
  end

  // template agent

  function automatic logic [31:0] template_word(int region, int beat);
    return tpl_mem[template_base(region) + beat];
  endfunction

  task automatic drive_template(job_t job);
    int epoch;
    longint wanted;
    epoch = core_epoch;
    tpl_job = job;
    tpl_job_beats = 0;
    tpl_busy = 1'b1;
    for (int beat = 0; beat < job.stop_beat; beat++) begin
      if (beat == job.pause_beat || (job.irregular && beat % 3 == 1)) begin
        tpl_valid = 1'b0;
        repeat (beat == job.pause_beat ? job.pause_cycles : 1 + beat % 4) @(negedge clk_core);
        if (epoch != core_epoch) begin
          tpl_busy = 1'b0;
          return;
        end
      end
      tpl_data = template_word(job.region, beat);
      tpl_last = (beat == job.last_beat) || (beat == job.extra_last_beat);
      tpl_valid = 1'b1;
      wanted = tpl_beats_total + 1;
      do begin
        @(negedge clk_core);
        if (epoch != core_epoch) begin
          while (!rst_core_n) @(negedge clk_core);
          tpl_valid = 1'b0;
          tpl_last = 1'b0;
          tpl_busy = 1'b0;
          return;
        end
      end while (tpl_beats_total < wanted);
    end
    tpl_valid = 1'b0;
    tpl_last = 1'b0;
    tpl_busy = 1'b0;
  endtask

  initial begin : template_agent
    job_t job;
    forever begin
      @(negedge clk_core);
      while (tpl_jobs.size() > 0) begin
        job = tpl_jobs.pop_front();
        drive_template(job);
      end
    end
  end

  // result ready

  always @(negedge clk_core) begin
    res_lfsr = {res_lfsr[14:0], res_lfsr[15] ^ res_lfsr[13] ^ res_lfsr[12] ^ res_lfsr[10]};
    case (res_mode)
      0: res_ready = 1'b1;
      1: res_ready = 1'b0;
      2: res_ready = res_lfsr[0] | res_lfsr[5];
      default: res_ready = res_beats_total < longint'(res_stop_count);
    endcase
  end

  // expected records

  function automatic void expect_tile(int region, int tile);
    expect_t entry;
    int base;
    base = record_base(region) + 2 * tile;
    for (int beat = 0; beat < 2; beat++) begin
      entry.data = exp_mem[base + beat];
      entry.last = beat == 1;
      entry.region = region;
      entry.tile = tile;
      expect_q.push_back(entry);
    end
  endfunction

  function automatic void expect_region(int region);
    expect_t entry;
    int base;
    base = record_base(region) + 2 * region_tiles(region);
    for (int beat = 0; beat < 9; beat++) begin
      entry.data = exp_mem[base + beat];
      entry.last = beat == 8;
      entry.region = region;
      entry.tile = -1;
      expect_q.push_back(entry);
    end
  endfunction

  // bench-made regions

  function automatic void bench_region(int region, logic [31:0] floor, logic [31:0] mask_min,
                                       int template, bit refused);
    plan_mem[8 * region] = 32'h00000101;
    plan_mem[8 * region + 1] = floor;
    plan_mem[8 * region + 2] = mask_min;
    plan_mem[8 * region + 3] = 32'(template);
    plan_mem[8 * region + 4] = 32'(BENCH_IMAGE);
    plan_mem[8 * region + 5] = 32'(EXP_WORDS - 11 * (MAX_REGIONS - region));
    plan_mem[8 * region + 6] = 32'h00000101;
    plan_mem[8 * region + 7] = {31'd0, refused};
  endfunction

  // full mask under floor 0xffffffff: empty tile, no peak
  function automatic void bench_empty_records(int region, int number);
    int base;
    base = record_base(region);
    exp_mem[base] = {4'h1, 3'b000, 1'b1, 6'd0, 5'd0, 5'd0, 8'(number), 32'd0};
    exp_mem[base + 1] = {4'h1, 60'd0};
    exp_mem[base + 2] = {4'h2, 1'b0, 3'd0, 16'd0, 8'(number), 16'd0, 16'd1};
    for (int beat = 0; beat < 8; beat++)
      exp_mem[base + 3 + beat] = {4'h3, 60'd0};
  endfunction

  function automatic int mask_count(int template);
    int count;
    count = 0;
    for (int beat = 0; beat < 128; beat++)
      count += int'(tpl_mem[128 * template + beat][15]) + int'(tpl_mem[128 * template + beat][31]);
    return count;
  endfunction

  // zero-sum masked values, noise elsewhere
  function automatic void bench_sparse_template(int template, int count, int spacing = 25);
    logic [15:0] half;
    int masked;
    int value;
    masked = 0;
    for (int pixel = 0; pixel < 256; pixel++) begin
      if (pixel % spacing == 3 && masked < count) begin
        value = (masked % 2 == 0 ? 1 : -1) * (20 + 3 * (masked / 2));
        half = {1'b1, 6'd0, 9'(value)};
        masked++;
      end
      else begin
        half = {1'b0, 6'd0, 9'(pixel * 37 + 11)};
      end
      tpl_mem[128 * template + pixel / 2][16 * (pixel % 2) +: 16] = half;
    end
  endfunction

  // mean 128, sigma 20
  function automatic void bench_flat_image();
    logic [63:0] state;
    int sum;
    int pixel;
    state = 64'h2545f4914f6cdd1d;
    for (int word = 0; word < 128; word++)
      for (int index = 0; index < 8; index++) begin
        sum = 0;
        for (int draw = 0; draw < 12; draw++) begin
          state = state ^ (state << 13);
          state = state ^ (state >> 7);
          state = state ^ (state << 17);
          sum += int'(state[63:56]);
        end
        pixel = 128 + (sum - 1530) * 20 / 256;
        pixel = pixel < 0 ? 0 : (pixel > 255 ? 255 : pixel);
        map_mem[BENCH_IMAGE + word][8 * index +: 8] = 8'(pixel);
      end
  endfunction

  // reported fields

  function automatic void field_set(int index, int value);
    if (!field_known[index] || field_value[index] != value)
      field_since[index] = $realtime;
    field_known[index] = 1'b1;
    field_value[index] = value;
  endfunction

  function automatic void field_unknown(int index);
    field_known[index] = 1'b0;
  endfunction

  function automatic void fields_unknown();
    for (int index = 0; index < FIELDS; index++)
      field_known[index] = 1'b0;
  endfunction

  // core port monitor

  always @(posedge clk_core) begin : core_monitor
    bit map_xfer;
    bit tpl_xfer;
    bit tpl_open;
    expect_t entry;
    cycle++;

    // nothing moves in reset
    if (core_reset_seen && (!rst_core_n || core_release_edges < 2)) begin
      if (map_ready)
        fail("map_ready high while the core is in reset");
      if (tpl_ready)
        fail("tpl_ready high while the core is in reset");
      if (res_valid)
        fail("res_valid high while the core is in reset");
    end

    // control reset: no template starts from the fifth edge on
    tpl_open = tpl_busy && tpl_job_beats > 0 && tpl_job_beats < 128;
    if (!rst_ctrl_n) begin
      ctrl_low_edges++;
      if (ctrl_low_edges >= CTRL_READY_EDGES + 1 && tpl_ready && rst_core_n && !tpl_open) begin
        if (ctrl_low_ready == 0)
          fail("tpl_ready high while rst_ctrl_n is low");
        ctrl_low_ready++;
      end
    end
    else if (tpl_ready && rst_core_n && !tpl_open && ready_after_ctrl < 0.0) begin
      ready_after_ctrl = $realtime;
    end

    // memory test mode closes the input ports
    if (bist_en && bist_high_edges >= 3) begin
      if (map_ready)
        fail("map_ready high in memory test mode");
      if (tpl_ready)
        fail("tpl_ready high in memory test mode");
    end

    // and until the tenth edge after bist_en is seen low
    if (!bist_en && bist_was_on && bist_low_edges < 10) begin
      if (map_ready)
        fail($sformatf("map_ready high %0d edges after bist_en was seen low", bist_low_edges));
      if (tpl_ready)
        fail($sformatf("tpl_ready high %0d edges after bist_en was seen low", bist_low_edges));
    end

    // map port
    if (map_ready && map_closed && rst_core_n)
      fail("map_ready high with no valid template loaded");
    map_xfer = map_valid && map_ready && rst_core_n;
    if (map_xfer) begin
      map_beats_total++;
      if (map_busy) begin

        // A beat may wait in the loader's buffer, so only the pace from beat 1 on is fixed.
        if (map_job_beats == 0) begin
          tile_first[map_job.region][map_job.tile] = cycle;
          map_tile_start = cycle;
          field_set(FIELD_TPL_VALID, 1);
          field_unknown(FIELD_TILES);
          if (map_job.tile == region_tiles(map_job.region) - 1)
            field_unknown(FIELD_TPL_VALID);
          if (map_job.last_beat != 127 || map_job.extra_last_beat >= 0)
            field_unknown(FIELD_ERROR);
        end
        else if (cycle - map_tile_start < longint'(8 * (map_job_beats - 1))) begin
          fail($sformatf("map beat %0d taken %0d cycles after beat 0", map_job_beats, cycle - map_tile_start));
        end
        map_job_beats++;
        tile_beats[map_job.region][map_job.tile] = map_job_beats;
        if (map_job_beats == 128) begin
          tile_last[map_job.region][map_job.tile] = cycle;
          tile_done[map_job.region][map_job.tile] = 1'b1;
          expect_tile(map_job.region, map_job.tile);
          field_set(FIELD_TILES, map_job.tile + 1);
          if (map_job.last_beat != 127 || map_job.extra_last_beat >= 0)
            field_set(FIELD_ERROR, field_value[FIELD_ERROR] | int'(ERR_MAP_FRAME));
          if (map_job.tile == region_tiles(map_job.region) - 1) begin
            expect_region(map_job.region);
            map_closed = 1'b1;
            field_set(FIELD_TPL_VALID, 0);
          end
        end
      end
      else begin
        fail("map beat taken with no tile offered");
      end
    end
    if (!map_valid || map_ready)
      map_idle_since = cycle;

    // template port, reported once per rise
    if (tpl_ready && rst_core_n && (tpl_closed || expect_q.size() > 0)) begin
      if (!tpl_unexpected)
        fail(tpl_closed ? "tpl_ready high while a search region is active"
                        : "tpl_ready high while records are still due");
      tpl_unexpected = 1'b1;
    end
    else begin
      tpl_unexpected = 1'b0;
    end
    tpl_xfer = tpl_valid && tpl_ready && rst_core_n;
    if (tpl_xfer) begin
      tpl_beats_total++;
      if (tpl_busy) begin
        if (tpl_job_beats == 0) begin
          template_first_at[tpl_job.region] = $realtime;
          template_first[tpl_job.region] = cycle;
          map_closed = 1'b1;
          field_set(FIELD_REGION_ACTIVE, 1);
          field_set(FIELD_TPL_VALID, 0);
          field_set(FIELD_TILES, 0);
        end
        tpl_job_beats++;
        template_beats[tpl_job.region] = tpl_job_beats;
        if (tpl_job_beats == 128) begin
          field_unknown(FIELD_TPL_VALID);
          if (region_refused(tpl_job.region))
            field_unknown(FIELD_REGION_ACTIVE);
        end
        if (tpl_job_beats == 128 && !region_refused(tpl_job.region)) begin
          map_closed = 1'b0;
          tpl_closed = 1'b1;
        end
      end
      else begin
        fail("template beat taken with no template offered");
      end
    end

    // result port
    if (!res_ready)
      res_ready_low_at = cycle;
    if (res_hold && res_hold_epoch == core_epoch) begin
      if (!res_valid)
        fail("res_valid dropped before its beat was taken");
      else if (res_data !== res_hold_data || res_last !== res_hold_last)
        fail("res_data or res_last changed while waiting for res_ready");
    end
    if (res_valid && rst_core_n && expect_q.size() == 0) begin
      if (!res_unexpected)
        fail($sformatf("result beat %016h offered with no record due", res_data));
      res_unexpected = 1'b1;
    end
    else begin
      res_unexpected = 1'b0;
    end
    if (res_valid && res_ready && rst_core_n) begin
      res_beats_total++;
      if (expect_q.size() > 0) begin
        entry = expect_q.pop_front();
        if (res_data !== entry.data || res_last !== entry.last)
          fail($sformatf("region %0d %s beat: got %016h last %0d, expected %016h last %0d",
                         entry.region, entry.tile < 0 ? "region record" : $sformatf("tile %0d", entry.tile),
                         res_data, res_last, entry.data, entry.last));
        if (entry.last) begin
          records_total++;
          if (entry.tile >= 0) begin
            tile_recorded[entry.region][entry.tile] = 1'b1;
            if (res_ready_low_at < tile_last[entry.region][entry.tile]) begin
              if (cycle - tile_last[entry.region][entry.tile] > longint'(latency_max))
                latency_max = int'(cycle - tile_last[entry.region][entry.tile]);
              if (cycle - tile_last[entry.region][entry.tile] > longint'(LATENCY_LIMIT))
                fail($sformatf("tile %0d of region %0d took %0d cycles to its record",
                               entry.tile, entry.region, cycle - tile_last[entry.region][entry.tile]));
            end
          end
          else begin
            region_done[entry.region] = 1'b1;
            tpl_closed = 1'b0;
            field_set(FIELD_REGION_ACTIVE, 0);
            field_unknown(FIELD_TILES);
          end
        end
      end
    end
    res_hold = res_valid && !res_ready && rst_core_n;
    res_hold_data = res_data;
    res_hold_last = res_last;
    res_hold_epoch = core_epoch;

    // memory test read-back
    if (bist_en) begin
      if (bist_high_edges >= 8 && bist_men && bist_wen)
        bist_model_write(bist_sel, bist_addr, bist_din, bist_bm);
      while (bist_reads.size() > 0 && bist_reads[0].due <= cycle) begin
        bist_expect = bist_reads[0].data;
        bist_expect_known = bist_reads[0].known;
        bist_reads.pop_front();
      end
      if (((bist_dout ^ bist_expect) & bist_expect_known) != 64'd0)
        fail($sformatf("bist_dout %016h, expected %016h under mask %016h",
                       bist_dout, bist_expect, bist_expect_known));
      if (bist_high_edges >= 8 && bist_men && bist_ren)
        bist_model_read(bist_sel, bist_addr);
      if (bist_high_edges == 0) begin
        field_unknown(FIELD_BIST);
        field_unknown(FIELD_TPL_VALID);
        field_unknown(FIELD_TILES);
        if (!(field_known[FIELD_REGION_ACTIVE] && field_value[FIELD_REGION_ACTIVE] == 0))
          field_unknown(FIELD_REGION_ACTIVE);
      end
      if (bist_high_edges == 2)
        map_closed = 1'b1;

      // STATUS.bist is set from the cycle after bist_en is seen high
      if (bist_high_edges == 3)
        field_set(FIELD_BIST, 1);
      bist_high_edges++;
      bist_low_edges = 0;
      bist_was_on = 1'b1;
    end
    else begin
      bist_high_edges = 0;
      bist_reads.delete();
      bist_expect_known = 64'd0;
      if (bist_low_edges == 0 && bist_was_on) begin
        field_unknown(FIELD_BIST);
        bist_low_cycle = cycle;
      end

      // the macros are back in functional use eight cycles after the fall
      if (bist_low_edges == 10 && bist_was_on) begin
        field_set(FIELD_BIST, 0);
        field_set(FIELD_TPL_VALID, 0);
      end
      bist_low_edges++;
    end

    if (rst_core_n)
      core_release_edges++;
    else
      core_release_edges = 0;
    core_edge_at = $realtime;
  end

  // memory test model

  function automatic int bist_depth(logic [3:0] sel);
    return sel == 4'd8 ? 256 : 512;
  endfunction

  function automatic logic [63:0] bist_width_mask(logic [3:0] sel);
    return (sel == 4'd6 || sel == 4'd7) ? {64{1'b1}} : {32'd0, {32{1'b1}}};
  endfunction

  function automatic void bist_model_write(logic [3:0] sel, logic [8:0] addr, logic [63:0] data,
                                           logic [63:0] mask);
    int word;
    logic [63:0] bits;
    if (sel > 4'd8)
      return;
    word = int'(addr) % bist_depth(sel);
    bits = mask & bist_width_mask(sel);
    bist_shadow[sel][word] = (bist_shadow[sel][word] & ~bits) | (data & bits);
    bist_known[sel][word] = bist_known[sel][word] | bits;
  endfunction

  function automatic void bist_model_read(logic [3:0] sel, logic [8:0] addr);
    bist_read_t entry;
    int word;
    entry.due = cycle + 4;
    if (sel > 4'd8) begin
      entry.data = 64'd0;
      entry.known = {64{1'b1}};
    end
    else begin
      word = int'(addr) % bist_depth(sel);
      entry.data = bist_shadow[sel][word] & bist_width_mask(sel);
      entry.known = bist_known[sel][word] | ~bist_width_mask(sel);
    end
    bist_reads.push_back(entry);
    bist_checked++;
  endfunction

  // register port monitor

  always @(posedge clk_ctrl) begin : ctrl_monitor
    if (ctrl_reset_seen && (!rst_ctrl_n || ctrl_release_edges < 2) && reg_ack)
      fail("reg_ack high while the control domain is in reset");
    if (rst_ctrl_n && ctrl_release_edges >= 2) begin
      if (reg_ack && !reg_ack_before && !reg_req_before)
        fail("reg_ack rose with no request");
      if (!reg_ack && reg_ack_before && reg_req_before)
        fail("reg_ack fell while reg_req was still high");
      if (reg_ack && reg_ack_before && reg_read_held && reg_rdata !== reg_rdata_held)
        fail("reg_rdata changed while reg_ack was high");
    end
    reg_read_held = reg_ack && !reg_write;
    reg_rdata_held = reg_rdata;
    reg_ack_before = reg_ack;
    reg_req_before = reg_req;
    if (rst_ctrl_n)
      ctrl_release_edges++;
    else
      ctrl_release_edges = 0;
  end

  // watchdog

  longint watchdog_cycles = 400000;

  always @(posedge clk_core) begin
    if (cycle > watchdog_cycles) begin
      $display("ERROR: watchdog expired after %0d core cycles in test %s", cycle, test_name);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // waits

  task automatic core_cycles(int count);
    repeat (count) @(negedge clk_core);
  endtask

  task automatic ctrl_cycles(int count);
    repeat (count) @(negedge clk_ctrl);
  endtask

  task automatic wait_map_beats(int region, int tile, int beats, int limit);
    int waited;
    waited = 0;
    while (tile_beats[region][tile] < beats) begin
      @(negedge clk_core);
      if (++waited > limit) begin
        fail($sformatf("tile %0d of region %0d did not reach beat %0d", tile, region, beats));
        return;
      end
    end
  endtask

  task automatic wait_tile_done(int region, int tile, int limit);
    int waited;
    waited = 0;
    while (!tile_done[region][tile]) begin
      @(negedge clk_core);
      if (++waited > limit) begin
        fail($sformatf("tile %0d of region %0d was not taken", tile, region));
        return;
      end
    end
  endtask

  task automatic wait_tile_record(int region, int tile, int limit);
    int waited;
    waited = 0;
    while (!tile_recorded[region][tile]) begin
      @(negedge clk_core);
      if (++waited > limit) begin
        fail($sformatf("record of tile %0d of region %0d did not arrive", tile, region));
        return;
      end
    end
  endtask

  task automatic wait_template_beats(int region, int beats, int limit);
    int waited;
    waited = 0;
    while (template_beats[region] < beats) begin
      @(negedge clk_core);
      if (++waited > limit) begin
        fail($sformatf("template of region %0d did not reach beat %0d", region, beats));
        return;
      end
    end
  endtask

  task automatic wait_template_done(int region, int limit);
    wait_template_beats(region, 128, limit);
  endtask

  task automatic wait_region_done(int region, int limit);
    int waited;
    waited = 0;
    while (!region_done[region]) begin
      @(negedge clk_core);
      if (++waited > limit) begin
        fail($sformatf("region %0d did not end (%0d records due)", region, expect_q.size()));
        return;
      end
    end
  endtask

  task automatic wait_drained(int limit);
    int waited;
    waited = 0;
    while (expect_q.size() > 0 || map_busy || tpl_busy || map_jobs.size() > 0 || tpl_jobs.size() > 0) begin
      @(negedge clk_core);
      if (++waited > limit) begin
        fail($sformatf("traffic did not drain: %0d beats due, map %0d, template %0d",
                       expect_q.size(), map_busy, tpl_busy));
        return;
      end
    end
  endtask

  // ctrl edge nearest a fraction of a core period
  task automatic wait_core_phase(real fraction);
    real phase;
    real distance;
    real best;
    int delay;
    @(negedge clk_ctrl);
    phase = $realtime - core_edge_at;
    best = core_period_ns;
    delay = 0;
    for (int step = 0; step < 10; step++) begin
      distance = phase + step * ctrl_period_ns - fraction * core_period_ns;
      distance = distance - core_period_ns * $floor(distance / core_period_ns);
      if (distance > core_period_ns / 2.0)
        distance = core_period_ns - distance;
      if (distance < best) begin
        best = distance;
        delay = step;
      end
    end
    repeat (delay) @(negedge clk_ctrl);
  endtask

  task automatic wait_map_stalled(int cycles, int limit);
    int waited;
    waited = 0;
    while (!(map_valid && cycle - map_idle_since >= longint'(cycles))) begin
      @(negedge clk_core);
      if (++waited > limit) begin
        fail($sformatf("map port never held a tile back for %0d cycles", cycles));
        return;
      end
    end
  endtask

  // register access

  task automatic reg_access(input bit write, input logic [5:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit done);
    int epoch;
    int waited;
    epoch = ctrl_epoch;
    done = 1'b0;
    read_data = 32'd0;
    @(negedge clk_ctrl);
    if (epoch != ctrl_epoch)
      return;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    waited = 0;
    do begin
      @(negedge clk_ctrl);
      if (epoch != ctrl_epoch) begin
        reg_req = 1'b0;
        return;
      end
      if (++waited > 400) begin
        fail($sformatf("no reg_ack for %s of address %02h", write ? "write" : "read", address));
        reg_req = 1'b0;
        return;
      end
    end while (!reg_ack);
    read_data = reg_rdata;
    reg_req = 1'b0;

    // The held fields are scrambled once reg_req is low, to catch a late sample.
    reg_write = ~write;
    reg_addr = ~address;
    reg_wdata = ~data;
    waited = 0;
    do begin
      @(negedge clk_ctrl);
      if (epoch != ctrl_epoch)
        return;
      if (++waited > 400) begin
        fail("reg_ack stayed high after reg_req fell");
        return;
      end
    end while (reg_ack);
    reg_write = 1'b0;
    done = 1'b1;
  endtask

  task automatic reg_write_word(logic [5:0] address, logic [31:0] data);
    logic [31:0] unused;
    bit done;
    reg_access(1'b1, address, data, unused, done);
    if (!done)
      fail($sformatf("write of address %02h was not completed", address));
  endtask

  task automatic reg_read_word(logic [5:0] address, output logic [31:0] data);
    bit done;
    reg_access(1'b0, address, 32'd0, data, done);
    if (!done)
      fail($sformatf("read of address %02h was not completed", address));
  endtask

  task automatic reg_expect(logic [5:0] address, logic [31:0] expected, string what);
    logic [31:0] data;
    reg_read_word(address, data);
    if (data !== expected)
      fail($sformatf("%s: address %02h reads %08h, expected %08h", what, address, data, expected));
  endtask

  task automatic reg_write_chain(logic [5:0] addresses [$], logic [31:0] values [$], int watched);
    int waited;
    chain_acked = 1'b0;
    for (int index = 0; index < addresses.size(); index++) begin
      reg_write = 1'b1;
      reg_addr = addresses[index];
      reg_wdata = values[index];
      reg_req = 1'b1;
      waited = 0;
      do begin
        @(negedge clk_ctrl);
        if (++waited > 400) begin
          fail($sformatf("no reg_ack for write %0d of a chain", index));
          reg_req = 1'b0;
          return;
        end
      end while (!reg_ack);
      if (index == watched) begin
        // ack rose at the previous rising edge
        chain_acked_at = $realtime - ctrl_period_ns / 2.0;
        chain_acked = 1'b1;
      end
      reg_req = 1'b0;
      reg_write = 1'b0;
      reg_addr = ~addresses[index];
      reg_wdata = ~values[index];
      waited = 0;
      do begin
        @(negedge clk_ctrl);
        if (++waited > 400) begin
          fail("reg_ack stayed high after reg_req fell");
          return;
        end
      end while (reg_ack);
    end
  endtask

  // status poller

  // A read may return a value up to STATUS_LAG control cycles old, so a
  // field is compared only when it has been certain for that long.
  function automatic void check_field(int index, int value, realtime started, string name);
    if (!field_known[index] || field_since[index] > started - STATUS_LAG * ctrl_period_ns)
      return;
    field_checks[index]++;
    if (value != field_value[index])
      fail($sformatf("%s reads %0d, expected %0d since %0.1f ns", name, value, field_value[index],
                     field_since[index]));
  endfunction

  task automatic status_poller();
    logic [31:0] data;
    realtime started;
    while (polling) begin
      started = $realtime;
      reg_read_word(ADDR_STATUS, data);
      check_field(FIELD_TPL_VALID, int'(data[0]), started, "STATUS.tpl_valid");
      check_field(FIELD_REGION_ACTIVE, int'(data[1]), started, "STATUS.region_active");
      check_field(FIELD_CONFIG_DONE, int'(data[3]), started, "STATUS.config_done");
      check_field(FIELD_BIST, int'(data[4]), started, "STATUS.bist");
      started = $realtime;
      reg_read_word(ADDR_ERROR, data);
      check_field(FIELD_ERROR, int'(data), started, "ERROR");
      started = $realtime;
      reg_read_word(ADDR_TILES, data);
      check_field(FIELD_TILES, int'(data), started, "TILES");
    end
    poller_done = 1'b1;
  endtask

  // region control

  task automatic write_config(int region);
    reg_write_word(ADDR_REGION, plan(region, 0));
    reg_write_word(ADDR_FLOOR, plan(region, 1));
    reg_write_word(ADDR_MASK_MIN, plan(region, 2));
  endtask

  // A configuration word reaches the core at most STATUS_LAG control cycles
  // after its write is acknowledged, so a template offered then must see it.
  task automatic settle_config();
    ctrl_cycles(STATUS_LAG);
  endtask

  task automatic queue_tiles(int region);
    for (int tile = 0; tile < region_tiles(region); tile++)
      map_jobs.push_back(tile_job(region, tile));
  endtask

  task automatic start_region(int region);
    write_config(region);
    settle_config();
    tpl_jobs.push_back(template_job(region));
    queue_tiles(region);
  endtask

  // reset pulses

  task automatic power_on(bit ctrl_first);
    #(0.7);
    rst_core_n = 1'b0;
    rst_ctrl_n = 1'b0;
    res_mode = 0;
    repeat (6) @(posedge clk_ctrl);
    if (ctrl_first) begin
      #(3.3) rst_ctrl_n = 1'b1;
      repeat (7) @(posedge clk_core);
      #(1.9) rst_core_n = 1'b1;
      release_at = $realtime;
    end
    else begin
      #(2.1) rst_core_n = 1'b1;
      repeat (11) @(posedge clk_ctrl);
      #(6.7) rst_ctrl_n = 1'b1;
      release_at = $realtime;
    end
    wait_config_restore();
    reg_expect(ADDR_STATUS, ST_CONFIG_DONE, "STATUS after power-on");
  endtask

  task automatic wait_config_restore(int cycles = CONFIG_RESTORE);
    while ($realtime < release_at + cycles * ctrl_period_ns)
      @(negedge clk_ctrl);
  endtask

  // Only config_done is compared, because traffic may already run.
  task automatic expect_config_restored(string what, int cycles = CONFIG_RESTORE);
    logic [31:0] data;
    wait_config_restore(cycles);
    reg_read_word(ADDR_STATUS, data);
    if ((data & ST_CONFIG_DONE) == 32'd0)
      fail($sformatf("%s: STATUS reads %08h, config_done still low %0d control cycles after the release",
                     what, data, cycles));
  endtask

  // config_done 0 read: tpl_ready low until a lag before it
  task automatic expect_ready_after_restore(string what);
    logic [31:0] data;
    realtime started;
    realtime missing_until;
    missing_until = release_at;
    do begin
      started = $realtime;
      reg_read_word(ADDR_STATUS, data);
      if ((data & ST_CONFIG_DONE) == 32'd0 && started - STATUS_LAG * ctrl_period_ns > missing_until)
        missing_until = started - STATUS_LAG * ctrl_period_ns;
    end while ((data & ST_CONFIG_DONE) == 32'd0 && $realtime < release_at + CONFIG_RESTORE * ctrl_period_ns);
    if (ready_after_ctrl >= 0.0 && ready_after_ctrl <= missing_until)
      fail($sformatf("%s: tpl_ready high at %0.3f ns, %0.1f control cycles after the release, before every configuration word had arrived (config_done 0 until %0.3f ns)",
                     what, ready_after_ctrl, (ready_after_ctrl - release_at) / ctrl_period_ns, missing_until));
    expect_config_restored(what);
  endtask

  // config_done read low in a core reset. The read is sampled at rising edge
  // first_edge of clk_ctrl after origin or later.
  task automatic expect_config_lost(realtime origin, int first_edge, string what);
    logic [31:0] data;
    while ($realtime < origin + (first_edge - 2.5) * ctrl_period_ns)
      @(negedge clk_ctrl);
    reg_read_word(ADDR_STATUS, data);
    if (rst_core_n)
      fail($sformatf("%s: STATUS read not done within the core reset", what));
    else if ((data & ST_CONFIG_DONE) != 32'd0)
      fail($sformatf("%s: STATUS reads %08h in a core reset, config_done still high", what, data));
  endtask

  task automatic core_reset(real offset_ns, int length);
    @(posedge clk_core);
    #(offset_ns) rst_core_n = 1'b0;
    repeat (length) @(posedge clk_core);
    #(offset_ns / 2.0 + 0.4) rst_core_n = 1'b1;
    release_at = $realtime;
  endtask

  // Held length control cycles from a phase of clk_core and released
  // release_ns after a falling edge of clk_ctrl. STATUS is read from rising
  // edge early of the reset, shortly before the release and CORE_RESTORE
  // cycles after it.
  task automatic core_reset_alone(real fraction, int length, int early, real release_ns, string what);
    realtime origin;
    wait_core_phase(fraction);
    origin = $realtime;
    #(0.6) rst_core_n = 1'b0;
    fork
      begin
        ctrl_cycles(length);
        #(release_ns) rst_core_n = 1'b1;
        release_at = $realtime;
      end
      begin
        expect_config_lost(origin, early, {what, ": STATUS early in the reset"});
        expect_config_lost(origin, length - 6, {what, ": STATUS before the release"});
      end
    join
    expect_config_restored(what, CORE_RESTORE);
  endtask

  // The core leaves a reset shorter than a clk_core cycle at about the time
  // the control side notices it, so its status words and the resent words
  // cross in other orders than after a long reset.
  task automatic core_reset_pulse(real delay_ns, real width_ns, string what);
    #(delay_ns) rst_core_n = 1'b0;
    #(width_ns) rst_core_n = 1'b1;
    release_at = $realtime;
    expect_config_restored(what, CORE_RESTORE);
  endtask

  task automatic ctrl_reset(real offset_ns, int length);
    @(posedge clk_ctrl);
    #(offset_ns) rst_ctrl_n = 1'b0;
    repeat (length) @(posedge clk_ctrl);
    #(offset_ns / 3.0 + 0.9) rst_ctrl_n = 1'b1;
    release_at = $realtime;
  endtask

  // memory test access

  task automatic bist_idle();
    bist_men = 1'b0;
    bist_wen = 1'b0;
    bist_ren = 1'b0;
    bist_din = ~bist_din;
    bist_bm = 64'd0;
  endtask

  task automatic bist_write(logic [3:0] sel, logic [8:0] addr, logic [63:0] data, logic [63:0] mask);
    @(negedge clk_core);
    bist_sel = sel;
    bist_addr = addr;
    bist_din = data;
    bist_bm = mask;
    bist_men = 1'b1;
    bist_wen = 1'b1;
    bist_ren = 1'b0;
  endtask

  task automatic bist_read(logic [3:0] sel, logic [8:0] addr);
    @(negedge clk_core);
    bist_sel = sel;
    bist_addr = addr;
    bist_din = {addr, sel, 51'h5a5a5a5a5a5a5} ^ {64{addr[0]}};
    bist_bm = {64{1'b1}};
    bist_men = 1'b1;
    bist_wen = 1'b0;
    bist_ren = 1'b1;
  endtask

  task automatic bist_pause(int count);
    @(negedge clk_core);
    bist_idle();
    repeat (count - 1) @(negedge clk_core);
  endtask

  task automatic bist_enter();
    @(negedge clk_core);
    bist_en = 1'b1;
    bist_idle();
    tpl_closed = 1'b0;
    map_jobs.delete();
    tpl_jobs.delete();

    // the first access is sampled at the eighth edge after bist_en is first seen
    core_cycles(7);
  endtask

  task automatic bist_exit();
    @(negedge clk_core);
    bist_idle();
    core_cycles(2);
    bist_en = 1'b0;
    core_cycles(10);
  endtask

  // sustained workload

  task automatic test_workload();
    int interval;
    int switch_cycles;
    int last_tile;
    real search_ms;
    watchdog_cycles = 150000;
    power_on(1'b1);
    start_region(0);
    wait_template_beats(0, 1, 20000);
    write_config(1);
    settle_config();
    tpl_jobs.push_back(template_job(1));
    queue_tiles(1);
    wait_region_done(0, 80000);
    wait_region_done(1, 60000);

    interval = 0;
    for (int region = 0; region < 2; region++)
      for (int tile = 1; tile < region_tiles(region); tile++)
        if (tile_first[region][tile] - tile_first[region][tile - 1] > interval)
          interval = int'(tile_first[region][tile] - tile_first[region][tile - 1]);
    last_tile = region_tiles(0) - 1;
    switch_cycles = int'(tile_first[1][0] - tile_last[0][last_tile]);
    search_ms = (interval * 1024.0 + switch_cycles) * core_period_ns * 1.0e-6;
    $display("FIGURE tile_interval_cycles %0d", interval);
    $display("FIGURE peak_latency_cycles %0d", latency_max);
    $display("FIGURE template_switch_cycles %0d", switch_cycles);
    note($sformatf("search of 32 x 32 tiles %0.2f ms", search_ms));
    if (interval > INTERVAL_LIMIT)
      fail($sformatf("tile interval %0d cycles, %0d allowed", interval, INTERVAL_LIMIT));
    if (search_ms >= 38.0)
      fail($sformatf("search takes %0.2f ms, under 38 ms required", search_ms));
  endtask

  // result back-pressure in mid-region

  task automatic test_backpressure();
    longint stall_start;
    int tiles_before;
    int tiles_after;
    watchdog_cycles = 150000;
    power_on(1'b0);
    start_region(0);
    wait_tile_record(0, 0, 20000);

    res_mode = 1;
    stall_start = cycle;
    tiles_before = 0;
    for (int tile = 0; tile < region_tiles(0); tile++)
      tiles_before += tile_done[0][tile];
    wait_map_stalled(8000, 40000);
    while (cycle - stall_start < 20000)
      @(negedge clk_core);
    tiles_after = 0;
    for (int tile = 0; tile < region_tiles(0); tile++)
      tiles_after += tile_done[0][tile];
    note($sformatf("%0d tiles entered during %0d cycles of res_ready low",
                   tiles_after - tiles_before, cycle - stall_start));
    if (tiles_after == region_tiles(0))
      fail("every tile of the region entered while res_ready was low");

    res_mode = 2;
    wait_region_done(0, 80000);
  endtask

  // long pauses in the map stream

  task automatic test_map_gap();
    job_t job;
    watchdog_cycles = 100000;
    power_on(1'b1);
    write_config(0);
    settle_config();
    job = template_job(0);
    job.irregular = 1'b1;
    job.pause_beat = 64;
    job.pause_cycles = 700;
    tpl_jobs.push_back(job);
    map_jobs.push_back(tile_job(0, 0));
    job = tile_job(0, 1);
    job.pause_beat = 60;
    job.pause_cycles = 6000;
    map_jobs.push_back(job);
    job = tile_job(0, 2);
    job.irregular = 1'b1;
    map_jobs.push_back(job);
    job = tile_job(0, 3);
    job.pause_beat = 0;
    job.pause_cycles = 6000;
    map_jobs.push_back(job);

    // the next template waits through the pauses
    wait_template_done(0, 20000);
    write_config(1);
    settle_config();
    tpl_jobs.push_back(template_job(1));
    queue_tiles(1);
    wait_region_done(0, 80000);
    if (tile_first[0][3] - tile_last[0][2] < 6000)
      fail("the pause between tiles 2 and 3 was shorter than intended");
    wait_region_done(1, 30000);
  endtask

  // one-tile region, waiting template and refused template

  task automatic test_one_tile();
    watchdog_cycles = 100000;
    power_on(1'b1);
    write_config(0);
    settle_config();
    tpl_jobs.push_back(template_job(0));
    map_jobs.push_back(tile_job(0, 0));
    wait_template_beats(0, 1, 20000);
    write_config(1);
    settle_config();

    // offered while the single tile is in flight, so it has to wait
    wait_tile_done(0, 0, 20000);
    tpl_jobs.push_back(template_job(1));
    queue_tiles(1);
    wait_template_beats(1, 1, 20000);
    if (!region_done[0])
      fail("template accepted before the previous region ended");
    write_config(2);
    settle_config();

    // The refused template is offered together with a tile, which must wait
    // until a template is accepted.
    wait_tile_done(1, region_tiles(1) - 1, 20000);
    tpl_jobs.push_back(template_job(2));
    map_jobs.push_back(tile_job(3, 0));
    wait_template_done(2, 20000);
    core_cycles(4000);
    reg_expect(ADDR_ERROR, ERR_TPL_REFUSED, "ERROR after a refused template");
    reg_expect(ADDR_STATUS, ST_CONFIG_DONE, "STATUS after a refused template");
    reg_write_word(ADDR_ERROR, ERR_TPL_REFUSED);
    reg_expect(ADDR_ERROR, 32'd0, "ERROR after clearing tpl_refused");
    if (tile_beats[3][0] != 0)
      fail("tile taken after a refused template");

    write_config(3);
    settle_config();
    tpl_jobs.push_back(template_job(3));
    wait_region_done(3, 20000);
  endtask

  // configuration written during a core reset

  // The core is held in reset for length control cycles from a given phase of
  // clk_core, and the writes start delay cycles into it, back to back. STATUS
  // is read at the fifth control edge, or after the writes when they start
  // too early for that, and again shortly before the release. The template
  // and one tile are offered from the release.
  task automatic core_reset_writes(int region, real fraction, int length, int delay,
                                   logic [5:0] addresses [$], logic [31:0] values [$], string what);
    realtime written;
    realtime origin;
    real phase;
    wait_core_phase(fraction);
    origin = $realtime;
    phase = origin - core_edge_at;
    #(0.6) rst_core_n = 1'b0;
    written = 0.0;
    fork
      begin
        ctrl_cycles(length);
        #(2.3) rst_core_n = 1'b1;
        release_at = $realtime;
        tpl_jobs.push_back(template_job(region));
        map_jobs.push_back(tile_job(region, 0));
      end
      begin
        if (delay >= 8)
          expect_config_lost(origin, 5, {what, ": STATUS early in the reset"});
        while ($realtime < origin + (delay - 0.5) * ctrl_period_ns)
          @(negedge clk_ctrl);
        reg_write_chain(addresses, values, -1);
        written = $realtime;
        if (delay < 8)
          expect_config_lost(origin, 5, {what, ": STATUS after the writes"});
        expect_config_lost(origin, length - 6, {what, ": STATUS before the release"});
      end
    join
    if (written > release_at - STATUS_LAG * ctrl_period_ns)
      fail($sformatf("%s: writes not done %0d control cycles before the release", what, STATUS_LAG));
    wait_template_beats(region, 1, 20000);
    note($sformatf("%s: reset of %0d control cycles from %0.3f ns after a core edge, writes from cycle %0d, template taken %0.2f control cycles after the release",
                   what, length, phase + 0.6, delay, (template_first_at[region] - release_at) / ctrl_period_ns));
  endtask

  // Plan entry and records of a case region. Region 0 of reset_core was made
  // with FLOOR 0x100, and its records hold for FLOOR 0 too.
  function automatic void bench_case_region(int region, int source);
    for (int field = 0; field < 8; field++)
      plan_mem[8 * region + field] = plan_mem[8 * source + field];
  endfunction

  // 50 mask bits, refused by the old MASK_MIN 100 and empty under the new FLOOR
  task automatic config_in_core_reset(int region, int step);
    logic [5:0] addresses [$];
    logic [31:0] values [$];
    logic [31:0] data;
    string what;
    what = $sformatf("REGION, FLOOR and MASK_MIN in core reset %0d", step);
    bench_region(region, 32'hffffffff, 32'h00000001, BENCH_TEMPLATE, 1'b0);
    bench_empty_records(region, 0);
    reg_write_word(ADDR_REGION, 32'h00000102);
    reg_write_word(ADDR_FLOOR, 32'h00000000);
    reg_write_word(ADDR_MASK_MIN, 32'd100);
    settle_config();
    reg_expect(ADDR_STATUS, ST_CONFIG_DONE, {what, ": STATUS before the reset"});

    addresses = '{ADDR_REGION, ADDR_FLOOR, ADDR_MASK_MIN};
    values = '{32'h00000101, 32'hffffffff, 32'h00000001};
    core_reset_writes(region, step / 5.0, 100 + 30 * step, 3 + 5 * step, addresses, values, what);
    expect_config(32'h00000101, 32'hffffffff, 32'h00000001, {what, ": registers after the release"});
    wait_template_done(region, 20000);
    core_cycles(4000);
    reg_read_word(ADDR_ERROR, data);
    if (data != 32'd0) begin
      fail($sformatf("%s: ERROR reads %08h after the template, expected 0 (template judged against the old MASK_MIN)",
                     what, data));
      reg_write_word(ADDR_ERROR, data);
      return;
    end
    wait_region_done(region, 20000);
  endtask

  // Two writes to FLOOR in the reset, the first of them also the value
  // written before it. The region must use the second.
  task automatic floor_twice_in_core_reset(int region, int step);
    logic [5:0] addresses [$];
    logic [31:0] values [$];
    logic [31:0] first;
    string what;
    first = step % 2 == 0 ? 32'hffffffff : 32'h00000000;
    what = $sformatf("FLOOR %08h then %08h in core reset %0d", first, ~first, step);
    if (first == 32'd0) begin
      bench_region(region, 32'hffffffff, 32'h00000001, 0, 1'b0);
      bench_empty_records(region, 0);
    end
    else begin
      bench_case_region(region, 0);
    end
    reg_write_word(ADDR_REGION, 32'h00000101);
    reg_write_word(ADDR_FLOOR, first);
    reg_write_word(ADDR_MASK_MIN, 32'h00000001);
    settle_config();
    reg_expect(ADDR_STATUS, ST_CONFIG_DONE, {what, ": STATUS before the reset"});

    addresses = '{ADDR_FLOOR, ADDR_FLOOR};
    values = '{first, ~first};
    core_reset_writes(region, step / 5.0, 150 + 25 * step, 5 + 20 * step, addresses, values, what);
    reg_expect(ADDR_FLOOR, ~first, {what, ": FLOOR after the release"});
    wait_region_done(region, 20000);
  endtask

  // core reset alone in each phase of the ports

  task automatic test_reset_core();
    job_t job;
    watchdog_cycles = 200000;
    power_on(1'b1);

    // template being transformed, tile waiting at the map port
    write_config(0);
    settle_config();
    tpl_jobs.push_back(template_job(0));
    map_jobs.push_back(tile_job(0, 0));
    wait_template_done(0, 20000);
    core_cycles(300);
    if (!map_valid || tile_first[0][0] != 0)
      fail("tile not held back while the template loads");
    write_config(1);
    settle_config();
    core_reset(2.9, 5);
    tpl_jobs.push_back(template_job(1));
    map_jobs.push_back(tile_job(1, 0));
    ctrl_cycles(4);
    reg_expect(ADDR_REGION, plan(1, 0), "REGION after a core reset");
    expect_config_restored("core reset with a template loading", CORE_RESTORE);

    // mid-tile
    wait_map_beats(1, 0, 64, 30000);
    write_config(2);
    settle_config();
    core_reset(1.3, 3);
    res_mode = 1;
    tpl_jobs.push_back(template_job(2));
    queue_tiles(2);
    expect_config_restored("core reset in mid-tile", CORE_RESTORE);

    // record waiting for res_ready, next tile in flight
    wait_tile_done(2, 1, 30000);
    core_cycles(500);
    while (!res_valid)
      @(negedge clk_core);
    core_cycles(40);
    write_config(3);
    settle_config();
    core_reset(3.7, 8);
    res_mode = 3;
    res_stop_count = int'(res_beats_total) + 1;
    tpl_jobs.push_back(template_job(3));
    map_jobs.push_back(tile_job(3, 0));
    expect_config_restored("core reset with a record waiting", CORE_RESTORE);

    // between the two beats of a tile record
    while (res_beats_total < longint'(res_stop_count))
      @(negedge clk_core);
    core_cycles(30);
    if (!res_valid)
      fail("second beat of the tile record not offered");
    write_config(4);
    settle_config();
    core_reset(0.6, 4);
    res_stop_count = int'(res_beats_total) + 5;
    tpl_jobs.push_back(template_job(4));
    map_jobs.push_back(tile_job(4, 0));
    expect_config_restored("core reset inside a tile record", CORE_RESTORE);

    // inside the region record
    while (res_beats_total < longint'(res_stop_count))
      @(negedge clk_core);
    core_cycles(30);
    if (!res_valid)
      fail("region record not offered");
    write_config(5);
    settle_config();
    core_reset(2.2, 6);
    res_mode = 0;
    job = template_job(5);
    job.stop_beat = 64;
    tpl_jobs.push_back(job);

    // inside a template
    wait_template_beats(5, 64, 30000);
    core_cycles(20);
    write_config(7);
    settle_config();
    core_reset(4.0, 3);
    tpl_jobs.push_back(template_job(6));

    // template waiting for the configuration to be sent again
    core_cycles(3);
    core_reset(1.7, 2);
    tpl_jobs.push_back(template_job(7));
    queue_tiles(7);
    expect_config_restored("second core reset while the configuration is resent");
    wait_region_done(7, 40000);

    // the region number counts on from 0
    write_config(8);
    settle_config();
    tpl_jobs.push_back(template_job(8));
    queue_tiles(8);
    wait_region_done(8, 30000);
    ctrl_cycles(STATUS_LAG);
    reg_expect(ADDR_STATUS, ST_CONFIG_DONE, "STATUS after the last region");
    reg_expect(ADDR_REGION, plan(8, 0), "REGION after core resets");
    reg_expect(ADDR_FLOOR, plan(8, 1), "FLOOR after core resets");

    // idle core resets at six phases of the two clocks
    for (int step = 0; step < 6; step++)
      core_reset_alone(step / 6.0, 30 + 11 * step, 5 + 3 * step, 0.7 + 3.3 * step,
                       $sformatf("core reset %0d of the idle block", step));

    // idle core resets shorter than a clk_core cycle
    for (int step = 0; step < 24; step++)
      core_reset_pulse(7.3 * step, 0.4 + 0.31 * step, $sformatf("short core reset %0d", step));

    // the last configuration written in a core reset is the one used
    if (mask_count(0) != 256)
      fail("template 0 of the case has no full mask");
    bench_sparse_template(BENCH_TEMPLATE, 50, 5);
    if (mask_count(BENCH_TEMPLATE) != 50)
      fail("bench template has no 50-pixel mask");
    bench_flat_image();
    for (int step = 0; step < 5; step++)
      config_in_core_reset(BENCH_REGION + step, step);
    for (int step = 0; step < 5; step++)
      floor_twice_in_core_reset(BENCH_REGION + 5 + step, step);
  endtask

  // template waits out the reset, refused by reset mask_min
  task automatic ctrl_reset_refusal(int region, int length, bit at_release, string what);
    reg_write_word(ADDR_REGION, 32'h00000101);
    reg_write_word(ADDR_MASK_MIN, 32'h00000001);
    settle_config();
    reg_expect(ADDR_STATUS, ST_CONFIG_DONE, {what, ": STATUS before the reset"});
    @(negedge clk_core);
    if (!tpl_ready)
      fail({what, ": tpl_ready low before the reset"});
    fork
      ctrl_reset(3.1, length);
      begin
        if (at_release) begin
          @(posedge rst_ctrl_n);
        end
        else begin
          @(negedge rst_ctrl_n);
          repeat (4) @(posedge clk_ctrl);
        end
        tpl_jobs.push_back(template_job(region));
        map_jobs.push_back(tile_job(region + 1, 0));
      end
    join
    expect_ready_after_restore(what);
    wait_template_done(region, 20000);
    core_cycles(4000);
    reg_expect(ADDR_ERROR, ERR_TPL_REFUSED, {what, ": ERROR after the template"});
    reg_write_word(ADDR_ERROR, ERR_TPL_REFUSED);
    if (tile_beats[region + 1][0] != 0)
      fail({what, ": tile taken after the template"});
    write_config(region + 1);
    settle_config();
    tpl_jobs.push_back(template_job(region + 1));
    wait_region_done(region + 1, 30000);
  endtask

  // control reset alone, in traffic and in each phase of the register port

  task automatic test_reset_ctrl();
    job_t job;
    watchdog_cycles = 120000;
    power_on(1'b0);
    write_config(0);
    settle_config();
    tpl_jobs.push_back(template_job(0));
    job = tile_job(0, 0);
    job.last_beat = -1;
    map_jobs.push_back(job);
    map_jobs.push_back(tile_job(0, 1));
    map_jobs.push_back(tile_job(0, 2));
    wait_map_beats(0, 1, 16, 30000);
    reg_expect(ADDR_ERROR, ERR_MAP_FRAME, "ERROR after a tile without map_last");

    // reset with a configuration word crossing to the core
    reg_write_word(ADDR_FLOOR, 32'h12345678);
    ctrl_reset(2.3, 4);
    reg_expect(ADDR_REGION, REGION_RESET, "REGION in the first access after a control reset");
    reg_expect(ADDR_FLOOR, FLOOR_RESET, "FLOOR after a control reset");
    reg_expect(ADDR_MASK_MIN, MASK_MIN_RESET, "MASK_MIN after a control reset");
    reg_expect(ADDR_ERROR, 32'd0, "ERROR after a control reset");
    reg_expect(ADDR_ID, ID_VALUE, "ID after a control reset");
    expect_config_restored("control reset in traffic");

    // request raised, not yet acknowledged
    @(negedge clk_ctrl);
    reg_write = 1'b1;
    reg_addr = ADDR_REGION;
    reg_wdata = 32'h00000303;
    reg_req = 1'b1;
    #(1.3) rst_ctrl_n = 1'b0;
    repeat (3) @(posedge clk_ctrl);
    reg_req = 1'b0;
    #(4.1) rst_ctrl_n = 1'b1;
    release_at = $realtime;
    reg_expect(ADDR_REGION, REGION_RESET, "REGION after a reset during a request");
    expect_config_restored("control reset during a request");

    // acknowledge high, request still high
    @(negedge clk_ctrl);
    reg_write = 1'b1;
    reg_addr = ADDR_MASK_MIN;
    reg_wdata = 32'h00000011;
    reg_req = 1'b1;
    do @(negedge clk_ctrl); while (!reg_ack);
    #(2.7) rst_ctrl_n = 1'b0;
    repeat (2) @(posedge clk_ctrl);
    reg_req = 1'b0;
    #(7.9) rst_ctrl_n = 1'b1;
    release_at = $realtime;
    reg_expect(ADDR_MASK_MIN, MASK_MIN_RESET, "MASK_MIN after a reset during an acknowledge");
    expect_config_restored("control reset during an acknowledge");

    // request lowered, acknowledge still high
    @(negedge clk_ctrl);
    reg_write = 1'b1;
    reg_addr = ADDR_FLOOR;
    reg_wdata = 32'h0000ffff;
    reg_req = 1'b1;
    do @(negedge clk_ctrl); while (!reg_ack);
    reg_req = 1'b0;
    #(1.1) rst_ctrl_n = 1'b0;
    repeat (5) @(posedge clk_ctrl);
    #(0.4) rst_ctrl_n = 1'b1;
    release_at = $realtime;
    reg_expect(ADDR_FLOOR, FLOOR_RESET, "FLOOR after a reset at the end of an access");
    expect_config_restored("control reset at the end of an access");

    // idle port
    ctrl_cycles(7);
    ctrl_reset(5.5, 3);
    reg_write_word(ADDR_MASK_MIN, 32'h00000033);
    reg_expect(ADDR_MASK_MIN, 32'h00000033, "MASK_MIN written right after a control reset");
    reg_write_word(ADDR_MASK_MIN, MASK_MIN_RESET);

    // the region keeps its working copy
    wait_region_done(0, 40000);
    ctrl_cycles(STATUS_LAG);
    reg_expect(ADDR_STATUS, ST_CONFIG_DONE, "STATUS after the region");

    // The core's copy is back at reset values, so MASK_MIN 32 refuses this template.
    tpl_jobs.push_back(template_job(1));
    map_jobs.push_back(tile_job(2, 0));
    wait_template_done(1, 20000);
    core_cycles(4000);
    reg_expect(ADDR_ERROR, ERR_TPL_REFUSED, "ERROR after a template below the reset MASK_MIN");
    reg_write_word(ADDR_ERROR, ERR_TPL_REFUSED);

    // the reset FLOOR applies to the next region
    reg_write_word(ADDR_REGION, plan(2, 0));
    settle_config();
    tpl_jobs.push_back(template_job(2));
    wait_region_done(2, 30000);

    // idle block, template in a reset and at a release
    if (mask_count(0) != 256)
      fail("template 0 of the case has no full mask");
    bench_sparse_template(BENCH_TEMPLATE, 10);
    bench_flat_image();
    for (int index = 0; index < 4; index += 2) begin
      bench_region(BENCH_REGION + index, FLOOR_RESET, MASK_MIN_RESET, BENCH_TEMPLATE, 1'b1);
      bench_region(BENCH_REGION + index + 1, 32'hffffffff, MASK_MIN_RESET, 0, 1'b0);
      bench_empty_records(BENCH_REGION + index + 1, 4 + index);
    end
    ctrl_reset_refusal(BENCH_REGION, 100, 1'b0, "template offered in a control reset");
    ctrl_reset_refusal(BENCH_REGION + 2, 5, 1'b1, "template offered at the release of a control reset");
  endtask

  // register file

  task automatic expect_config(logic [31:0] region, logic [31:0] floor, logic [31:0] mask_min, string what);
    reg_expect(ADDR_REGION, region, what);
    reg_expect(ADDR_FLOOR, floor, what);
    reg_expect(ADDR_MASK_MIN, mask_min, what);
  endtask

  task automatic test_registers();
    logic [31:0] region_writes [10];
    logic [31:0] region_reads [10];
    logic [31:0] floor_values [5];
    logic [31:0] mask_writes [4];
    logic [31:0] mask_reads [4];
    job_t job;
    watchdog_cycles = 120000;
    power_on(1'b1);

    // reset values
    reg_expect(ADDR_ID, ID_VALUE, "ID");
    expect_config(REGION_RESET, FLOOR_RESET, MASK_MIN_RESET, "reset value");
    reg_expect(ADDR_STATUS, ST_CONFIG_DONE, "STATUS after reset");
    reg_expect(ADDR_ERROR, 32'd0, "ERROR after reset");
    reg_expect(ADDR_TILES, 32'd0, "TILES after reset");
    for (int address = 7; address < 64; address++)
      reg_expect(6'(address), 32'd0, "unlisted address");

    // REGION fields and clamping
    region_writes = '{32'h00000000, 32'hffffffff, 32'h00001f21, 32'h00000511, 32'h00002000,
                      32'h00ffc0e3, 32'h00000101, 32'h00002020, 32'h00000a1f, 32'h00003f40};
    region_reads = '{32'h00000101, 32'h00002020, 32'h00001f20, 32'h00000511, 32'h00002001,
                     32'h00000120, 32'h00000101, 32'h00002020, 32'h00000a1f, 32'h00002001};
    for (int index = 0; index < 10; index++) begin
      reg_write_word(ADDR_REGION, region_writes[index]);
      reg_expect(ADDR_REGION, region_reads[index], $sformatf("REGION after writing %08h", region_writes[index]));
    end
    floor_values = '{32'hffffffff, 32'ha5a5a5a5, 32'h5a5a5a5a, 32'h00000001, 32'h80000000};
    for (int index = 0; index < 5; index++) begin
      reg_write_word(ADDR_FLOOR, floor_values[index]);
      reg_expect(ADDR_FLOOR, floor_values[index], "FLOOR");
    end
    mask_writes = '{32'hffffffff, 32'h00012355, 32'h000000aa, 32'h00000000};
    mask_reads = '{32'h000001ff, 32'h00000155, 32'h000000aa, 32'h00000000};
    for (int index = 0; index < 4; index++) begin
      reg_write_word(ADDR_MASK_MIN, mask_writes[index]);
      reg_expect(ADDR_MASK_MIN, mask_reads[index], $sformatf("MASK_MIN after writing %08h", mask_writes[index]));
    end
    expect_config(32'h00002001, 32'h80000000, 32'h00000000, "after the field tests");

    // read-only registers and unlisted addresses ignore writes
    reg_write_word(ADDR_REGION, 32'h00000c07);
    reg_write_word(ADDR_FLOOR, 32'h0badf00d);
    reg_write_word(ADDR_MASK_MIN, 32'h000000c3);
    reg_write_word(ADDR_ID, 32'h00000000);
    reg_write_word(ADDR_STATUS, 32'hffffffff);
    reg_write_word(ADDR_ERROR, 32'hffffffff);
    reg_write_word(ADDR_TILES, 32'hffffffff);
    for (int address = 7; address < 64; address++)
      reg_write_word(6'(address), 32'hffffffff ^ address);
    reg_expect(ADDR_ID, ID_VALUE, "ID after writes");
    expect_config(32'h00000c07, 32'h0badf00d, 32'h000000c3, "after writes to other addresses");
    reg_expect(ADDR_STATUS, ST_CONFIG_DONE, "STATUS after writes");
    reg_expect(ADDR_ERROR, 32'd0, "ERROR after writes");
    reg_expect(ADDR_TILES, 32'd0, "TILES after writes");
    for (int address = 7; address < 64; address += 5)
      reg_expect(6'(address), 32'd0, "unlisted address after writes");

    // template with no tpl_last
    write_config(0);
    settle_config();
    job = template_job(0);
    job.last_beat = -1;
    tpl_jobs.push_back(job);
    wait_template_done(0, 20000);
    core_cycles(1000);
    reg_expect(ADDR_STATUS, ST_REGION_ACTIVE | ST_BUSY | ST_CONFIG_DONE, "STATUS while a template loads");
    core_cycles(3000);
    reg_expect(ADDR_STATUS, ST_TPL_VALID | ST_REGION_ACTIVE | ST_CONFIG_DONE, "STATUS with a template loaded");
    reg_expect(ADDR_ERROR, ERR_TPL_FRAME, "ERROR after a template without tpl_last");
    reg_write_word(ADDR_ERROR, ERR_TPL_FRAME);
    reg_expect(ADDR_ERROR, 32'd0, "ERROR after clearing tpl_frame");
    reg_expect(ADDR_TILES, 32'd0, "TILES before the first tile");

    // tile with no map_last and a pause
    job = tile_job(0, 0);
    job.last_beat = -1;
    job.pause_beat = 64;
    job.pause_cycles = 1500;
    map_jobs.push_back(job);
    wait_tile_done(0, 0, 20000);
    core_cycles(800);
    reg_expect(ADDR_STATUS, ST_TPL_VALID | ST_REGION_ACTIVE | ST_BUSY | ST_CONFIG_DONE,
               "STATUS with a tile in flight");
    wait_tile_record(0, 0, 10000);
    ctrl_cycles(STATUS_LAG);
    reg_expect(ADDR_TILES, 32'd1, "TILES after one tile");
    reg_expect(ADDR_ERROR, ERR_MAP_FRAME, "ERROR after a tile without map_last");
    reg_expect(ADDR_STATUS, ST_TPL_VALID | ST_REGION_ACTIVE | ST_CONFIG_DONE, "STATUS between tiles");
    reg_write_word(ADDR_ERROR, ERR_MAP_FRAME);
    reg_expect(ADDR_ERROR, 32'd0, "ERROR after clearing map_frame");

    // a write during the region changes only the next region
    write_config(1);
    settle_config();
    job = tile_job(0, 1);
    job.extra_last_beat = 40;
    map_jobs.push_back(job);
    wait_tile_done(0, 1, 20000);
    core_cycles(300);
    reg_expect(ADDR_STATUS, ST_REGION_ACTIVE | ST_BUSY | ST_CONFIG_DONE, "STATUS after the last tile");
    reg_expect(ADDR_TILES, 32'd2, "TILES after the last tile");
    wait_region_done(0, 20000);
    ctrl_cycles(STATUS_LAG);
    reg_expect(ADDR_ERROR, ERR_MAP_FRAME, "ERROR after a tile with an early map_last");
    reg_expect(ADDR_STATUS, ST_CONFIG_DONE, "STATUS after the region");
    tpl_jobs.push_back(template_job(1));
    queue_tiles(1);
    wait_region_done(1, 30000);

    // refused template, then clearing one ERROR bit at a time
    tpl_jobs.push_back(template_job(2));
    wait_template_done(2, 20000);
    core_cycles(4000);
    reg_expect(ADDR_ERROR, ERR_MAP_FRAME | ERR_TPL_REFUSED, "ERROR after a refused template");
    reg_write_word(ADDR_ERROR, ERR_TPL_REFUSED | ERR_TPL_FRAME);
    reg_expect(ADDR_ERROR, ERR_MAP_FRAME, "ERROR after clearing tpl_refused");
    reg_write_word(ADDR_ERROR, ERR_MAP_FRAME);
    reg_expect(ADDR_ERROR, 32'd0, "ERROR after clearing map_frame");

    // small masks bring the low bits of FLOOR into the threshold
    for (int region = 3; region < 5; region++) begin
      write_config(region);
      settle_config();
      tpl_jobs.push_back(template_job(region));
      queue_tiles(region);
      wait_region_done(region, 30000);
    end

    // a full mask against MASK_MIN 257
    write_config(5);
    settle_config();
    tpl_jobs.push_back(template_job(5));
    wait_template_done(5, 20000);
    core_cycles(2000);
    reg_expect(ADDR_ERROR, ERR_TPL_REFUSED, "ERROR after a full mask below MASK_MIN");
  endtask

  // memory test

  function automatic logic [63:0] pattern(int sel, int index);
    logic [63:0] value;
    value = 64'h9e3779b97f4a7c15 * longint'(sel * 1021 + index + 1);
    return value ^ (value >> 29);
  endfunction

  task automatic bist_macro(int sel);
    int depth;
    int address_bits;
    logic [8:0] addresses [12];
    int count;
    depth = sel == 8 ? 256 : 512;
    address_bits = sel == 8 ? 8 : 9;

    // walking address bits
    count = 0;
    addresses[count++] = 9'd0;
    for (int bit_index = 0; bit_index < address_bits; bit_index++)
      addresses[count++] = 9'(1 << bit_index);
    addresses[count++] = 9'(depth - 1);
    for (int index = 0; index < count; index++)
      bist_write(4'(sel), addresses[index], pattern(sel, index), {64{1'b1}});
    for (int index = 0; index < count; index++)
      bist_read(4'(sel), addresses[index]);

    // walking data bit
    for (int bit_index = 0; bit_index < 64; bit_index++) begin
      bist_write(4'(sel), 9'd3, 64'd1 << bit_index, {64{1'b1}});
      bist_read(4'(sel), 9'd3);
      bist_write(4'(sel), 9'd3, ~(64'd1 << bit_index), {64{1'b1}});
      bist_read(4'(sel), 9'd3);
    end

    // bit masks
    bist_write(4'(sel), 9'd5, {64{1'b1}}, {64{1'b1}});
    bist_write(4'(sel), 9'd5, 64'd0, {32{2'b10}});
    bist_read(4'(sel), 9'd5);
    bist_write(4'(sel), 9'd5, {64{1'b1}}, {16{4'b0011}});
    bist_read(4'(sel), 9'd5);
    for (int bit_index = 0; bit_index < 64; bit_index += 7) begin
      bist_write(4'(sel), 9'd5, pattern(sel, bit_index), 64'd1 << bit_index);
      bist_read(4'(sel), 9'd5);
    end

    // enables without bist_men, and bist_men alone, do nothing
    bist_read(4'(sel), 9'd3);
    bist_pause(1);
    @(negedge clk_core);
    bist_sel = 4'(sel);
    bist_addr = 9'd5;
    bist_din = 64'd0;
    bist_bm = {64{1'b1}};
    bist_wen = 1'b1;
    bist_ren = 1'b1;
    @(negedge clk_core);
    bist_wen = 1'b0;
    bist_ren = 1'b0;
    bist_men = 1'b1;
    bist_pause(6);
    bist_read(4'(sel), 9'd5);

    // the top address bit of the energy macro is ignored
    if (sel == 8) begin
      bist_write(4'(sel), 9'h1a5, pattern(sel, 99), {64{1'b1}});
      bist_read(4'(sel), 9'h0a5);
      bist_write(4'(sel), 9'h0a5, pattern(sel, 98), {64{1'b1}});
      bist_read(4'(sel), 9'h1a5);
    end
    bist_pause(6);
  endtask

  task automatic bist_all();
    for (int sel = 0; sel < 9; sel++)
      bist_macro(sel);

    // one word a macro at one address, so that a wrong select shows
    for (int sel = 0; sel < 16; sel++)
      bist_write(4'(sel), 9'd17, pattern(sel, 500), {64{1'b1}});
    for (int sel = 15; sel >= 0; sel--)
      bist_read(4'(sel), 9'd17);
    bist_pause(6);
  endtask

  task automatic test_mbist();
    job_t job;
    watchdog_cycles = 120000;
    power_on(1'b0);

    // entry in mid-tile
    write_config(0);
    settle_config();
    tpl_jobs.push_back(template_job(0));
    map_jobs.push_back(tile_job(0, 0));
    job = tile_job(0, 1);
    job.stop_beat = 64;
    map_jobs.push_back(job);
    wait_tile_record(0, 0, 20000);
    wait_map_beats(0, 1, 64, 20000);
    core_cycles(20);
    bist_enter();
    bist_all();
    ctrl_cycles(STATUS_LAG);
    reg_expect(ADDR_STATUS, ST_BIST | ST_CONFIG_DONE, "STATUS in memory test mode");
    bist_exit();
    ctrl_cycles(STATUS_LAG);
    reg_expect(ADDR_STATUS, ST_CONFIG_DONE, "STATUS after memory test mode");

    // the spectra are invalid, so tiles wait for the next template
    queue_tiles(1);
    core_cycles(2000);
    write_config(1);
    settle_config();
    tpl_jobs.push_back(template_job(1));
    wait_region_done(1, 40000);

    // entry with a record waiting on res_ready
    write_config(2);
    settle_config();
    res_mode = 1;
    tpl_jobs.push_back(template_job(2));
    map_jobs.push_back(tile_job(2, 0));
    wait_tile_done(2, 0, 20000);
    core_cycles(7000);
    if (!res_valid)
      fail("tile record not waiting before memory test entry");
    bist_enter();
    core_cycles(40);
    res_mode = 0;
    wait_tile_record(2, 0, 2000);
    bist_write(4'd8, 9'd200, pattern(8, 7), {64{1'b1}});
    bist_read(4'd8, 9'd200);
    bist_pause(6);
    bist_exit();

    // entry inside a region record, which must still leave whole
    write_config(3);
    settle_config();
    res_mode = 3;
    res_stop_count = int'(res_beats_total) + 3;
    tpl_jobs.push_back(template_job(3));
    map_jobs.push_back(tile_job(3, 0));
    while (res_beats_total < longint'(res_stop_count))
      @(negedge clk_core);
    core_cycles(30);
    if (!res_valid)
      fail("region record not waiting before memory test entry");
    bist_enter();
    core_cycles(40);
    res_mode = 0;
    wait_region_done(3, 2000);

    // Nothing else holds the template port at this exit, so the template
    // offered across it must be taken at the tenth edge after the fall.
    write_config(4);
    settle_config();
    tpl_jobs.push_back(template_job(4));
    map_jobs.push_back(tile_job(4, 0));
    bist_exit();
    wait_template_beats(4, 1, 100);
    if (template_first[4] != bist_low_cycle + 10)
      fail($sformatf("template offered across the exit taken %0d edges after bist_en was seen low, expected 10",
                     template_first[4] - bist_low_cycle));
    wait_region_done(4, 20000);
  endtask

  // regions as wide and as high as the tile fields need

  task automatic test_region_size();
    watchdog_cycles = 160000;
    power_on(1'b0);
    start_region(0);
    wait_template_beats(0, 1, 20000);
    write_config(1);
    settle_config();
    tpl_jobs.push_back(template_job(1));
    queue_tiles(1);
    wait_tile_done(0, 16, 80000);
    core_cycles(300);
    reg_expect(ADDR_TILES, 32'd17, "TILES after 17 tiles");
    reg_expect(ADDR_STATUS, ST_REGION_ACTIVE | ST_BUSY | ST_CONFIG_DONE, "STATUS after the last tile");
    wait_region_done(0, 20000);
    res_mode = 2;
    wait_region_done(1, 90000);
  endtask

  // status and configuration crossings

  // floor written among others, template after the lag
  task automatic config_lag(int region, int number, string order, real fraction);
    logic [5:0] addresses [$];
    logic [31:0] values [$];
    int watched;
    real phase;
    realtime target;
    realtime offered;
    watched = -1;
    for (int index = 0; index < order.len(); index++) begin
      if (order[index] == "R") begin
        addresses.push_back(ADDR_REGION);
        values.push_back(32'h00000101);
      end
      else if (order[index] == "F") begin
        addresses.push_back(ADDR_FLOOR);
        values.push_back(32'hffffffff);
        watched = index;
      end
      else begin
        addresses.push_back(ADDR_MASK_MIN);
        values.push_back(32'h00000001);
      end
    end
    bench_region(region, 32'hffffffff, 32'h00000001, 0, 1'b0);
    bench_empty_records(region, number);
    reg_write_word(ADDR_REGION, 32'h00000101);
    reg_write_word(ADDR_FLOOR, 32'h00000000);
    reg_write_word(ADDR_MASK_MIN, 32'h00000001);
    settle_config();
    map_jobs.push_back(tile_job(region, 0));
    wait_core_phase(fraction);
    phase = $realtime - core_edge_at;
    chain_acked = 1'b0;
    offered = 0.0;
    fork
      reg_write_chain(addresses, values, watched);
      begin
        wait (chain_acked);
        target = chain_acked_at + CONFIG_LAG_OFFER * ctrl_period_ns;

        // first rising edge from target on
        do @(negedge clk_core); while ($realtime + core_period_ns / 2.0 < target);
        offered = $realtime;
        drive_template(template_job(region));
      end
    join
    note($sformatf("writes %s from %0.3f ns after a core edge: template taken %0.2f control cycles after the FLOOR acknowledge",
                   order, phase, (template_first_at[region] - chain_acked_at) / ctrl_period_ns));
    if (template_first_at[region] > offered + core_period_ns)
      fail($sformatf("writes %s: tpl_ready low at %0.3f ns, %0d control cycles after the FLOOR acknowledge",
                     order, offered + core_period_ns / 2.0, CONFIG_LAG_OFFER));
    wait_region_done(region, 20000);
  endtask

  task automatic test_crossing();
    job_t job;
    watchdog_cycles = 160000;
    power_on(1'b0);
    write_config(0);
    settle_config();

    // everything the core reports is known after power-on
    for (int index = 0; index < FIELDS; index++) begin
      field_set(index, 0);
      field_checks[index] = 0;
    end
    field_set(FIELD_CONFIG_DONE, 1);
    polling = 1'b1;
    fork
      status_poller();
    join_none

    // a region with a missing map_last and a long pause before tile 1
    tpl_jobs.push_back(template_job(0));
    map_jobs.push_back(tile_job(0, 0));
    job = tile_job(0, 1);
    job.last_beat = -1;
    job.pause_beat = 0;
    job.pause_cycles = 3000;
    map_jobs.push_back(job);
    map_jobs.push_back(tile_job(0, 2));
    wait_region_done(0, 40000);
    core_cycles(1000);

    // memory test mode with nothing in flight
    bist_enter();
    core_cycles(600);
    bist_exit();
    core_cycles(600);
    polling = 1'b0;
    while (!poller_done)
      @(negedge clk_ctrl);
    for (int index = 0; index < FIELDS; index++)
      if (field_checks[index] == 0)
        fail($sformatf("status field %0d was never compared", index));
    note($sformatf("status fields compared %0d, %0d, %0d, %0d, %0d and %0d times",
                   field_checks[0], field_checks[1], field_checks[2], field_checks[3],
                   field_checks[4], field_checks[5]));
    reg_write_word(ADDR_ERROR, ERR_MAP_FRAME);
    reg_expect(ADDR_ERROR, 32'd0, "ERROR after clearing map_frame");

    // core resets alone, then a region that starts from region number 0
    core_reset(1.9, 4);
    expect_config_restored("core reset alone", CORE_RESTORE);
    for (int step = 0; step < 4; step++)
      core_reset_alone((step + 0.5) / 4.0, 40 + 13 * step, 6 + 4 * step, 2.1 + 4.7 * step,
                       $sformatf("long core reset %0d", step));
    for (int step = 0; step < 24; step++)
      core_reset_pulse(5.1 + 7.9 * step, 7.6 - 0.3 * step, $sformatf("short core reset %0d", step));
    write_config(1);
    settle_config();
    tpl_jobs.push_back(template_job(1));
    queue_tiles(1);
    wait_region_done(1, 30000);

    if (mask_count(0) != 256)
      fail("template 0 of the case has no full mask");
    bench_flat_image();
    for (int step = 0; step < 5; step++) begin
      config_lag(BENCH_REGION + 2 * step, 1 + 2 * step, "MRFMRR", step / 5.0);
      config_lag(BENCH_REGION + 2 * step + 1, 2 + 2 * step, "RMRMFRMRMRM", step / 5.0);
    end
  endtask

  // image cases

  task automatic test_images();
    watchdog_cycles = 100000;
    power_on(1'b1);
    start_region(0);
    wait_template_beats(0, 1, 20000);
    write_config(1);
    settle_config();
    tpl_jobs.push_back(template_job(1));
    queue_tiles(1);
    wait_region_done(0, 60000);
    wait_region_done(1, 30000);
  endtask

  // run

  initial begin : main
    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 8.333;
    for (int index = 0; index < test_name.len(); index++)
      name_hash = (name_hash * 31 + int'(test_name[index])) % 100003;

    // The control clock starts at a phase that differs from run to run.
    ctrl_phase_ns = 1.1 + 0.01031 * (name_hash % 1777);
    res_lfsr = 16'hace1 ^ name_hash[15:0];
    for (int region = 0; region < MAX_REGIONS; region++) begin
      region_done[region] = 1'b0;
      template_beats[region] = 0;
      template_first_at[region] = 0.0;
      template_first[region] = 0;
      for (int tile = 0; tile < MAX_TILES; tile++) begin
        tile_beats[region][tile] = 0;
        tile_done[region][tile] = 1'b0;
        tile_recorded[region][tile] = 1'b0;
        tile_first[region][tile] = 0;
        tile_last[region][tile] = 0;
      end
    end
    for (int sel = 0; sel < 9; sel++)
      for (int word = 0; word < 512; word++) begin
        bist_shadow[sel][word] = 64'd0;
        bist_known[sel][word] = 64'd0;
      end
    $readmemh({"tests/cases/", test_name, "_map.hex"}, map_mem);
    $readmemh({"tests/cases/", test_name, "_tpl.hex"}, tpl_mem);
    $readmemh({"tests/cases/", test_name, "_exp.hex"}, exp_mem);
    $readmemh({"tests/cases/", test_name, "_plan.hex"}, plan_mem);
    $display("test %s, clk_core %0.3f ns, clk_ctrl %0.1f ns from %0.3f ns",
             test_name, core_period_ns, ctrl_period_ns, ctrl_phase_ns);
    clocks_on = 1'b1;

    case (test_name)
      "workload": test_workload();
      "backpressure": test_backpressure();
      "map_gap": test_map_gap();
      "one_tile": test_one_tile();
      "reset_core": test_reset_core();
      "reset_ctrl": test_reset_ctrl();
      "registers": test_registers();
      "mbist": test_mbist();
      "images": test_images();
      "region_size": test_region_size();
      "crossing": test_crossing();
      default: fail({"unknown test '", test_name, "'"});
    endcase

    // every record due has arrived and nothing else is offered
    wait_drained(20000);
    core_cycles(200);
    if (res_valid)
      fail("res_valid high after the last record");
    note($sformatf("%0d records, %0d result beats, %0d memory reads checked",
                   records_total, res_beats_total, bist_checked));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
