module control_regs (
    input  wire        clk_ctrl,
    input  wire        ctrl_rst_n,
    input  wire        clk_core,
    input  wire        core_rst_n,
    input  wire        ctrl_rst_core_n,
    input  wire        core_rst_ctrl_n,

    input  wire        reg_req,
    output reg         reg_ack,
    input  wire        reg_write,
    input  wire [5:0]  reg_addr,
    input  wire [31:0] reg_wdata,
    output reg  [31:0] reg_rdata,

    output reg  [5:0]  cfg_width,
    output reg  [5:0]  cfg_height,
    output reg  [31:0] cfg_floor,
    output reg  [8:0]  cfg_mask_min,
    output wire        cfg_done,

    input  wire        tpl_valid,
    input  wire        region_active,
    input  wire        busy,
    input  wire        bist_active,
    input  wire [10:0] tiles,
    input  wire        tpl_refused_event,
    input  wire        map_frame_event,
    input  wire        tpl_frame_event,
    input  wire        overflow_event
);

    localparam [5:0]  ADDR_ID       = 6'h00;
    localparam [5:0]  ADDR_REGION   = 6'h01;
    localparam [5:0]  ADDR_FLOOR    = 6'h02;
    localparam [5:0]  ADDR_MASK_MIN = 6'h03;
    localparam [5:0]  ADDR_STATUS   = 6'h04;
    localparam [5:0]  ADDR_ERROR    = 6'h05;
    localparam [5:0]  ADDR_TILES    = 6'h06;

    localparam [31:0] ID_VALUE      = 32'h464E4301;

    function [5:0] clamp_tiles;
        input [5:0] value;
        begin
            if (value == 6'd0) begin
                clamp_tiles = 6'd1;
            end else if (value > 6'd32) begin
                clamp_tiles = 6'd32;
            end else begin
                clamp_tiles = value;
            end
        end
    endfunction

    // control domain registers
    reg  [5:0]  region_width;
    reg  [5:0]  region_height;
    reg  [31:0] floor_value;
    reg  [8:0]  mask_min;
    reg  [3:0]  error_bits;

    // last status received from the core
    reg         seen_tpl_valid;
    reg         seen_region_active;
    reg         seen_busy;
    reg         seen_config_done;
    reg         seen_bist;
    reg  [10:0] seen_tiles;

    // configuration sender state
    reg         cfg_pending;
    reg         cfg_round;
    reg         cfg_loaded;
    reg         cfg_req;
    reg  [1:0]  ctrl_settle;
    reg  [1:0]  status_age;

    // crossing holding registers, no reset so a reset on the sending
    // side cannot change a word that the other side is still sampling
    reg  [52:0] cfg_hold_data;

    reg  [4:0]  status_hold_flags;
    reg  [10:0] status_hold_tiles;
    reg  [3:0]  status_hold_events;

    wire        cfg_ack_seen;
    wire        core_running;
    wire        status_req_seen;
    reg         status_ack;

    wire [31:0] region_word;
    wire [31:0] mask_min_word;
    wire [31:0] status_word;
    reg  [31:0] read_value;

    wire        access;
    wire        write_region;
    wire        write_floor;
    wire        write_mask_min;
    wire        write_error;
    wire        status_take;
    wire [3:0]  status_events;
    wire        ctrl_ready;
    wire        cfg_idle;
    wire        cfg_start;
    wire        resend;

    wire        cfg_req_seen;
    wire        ctrl_running;
    wire        cfg_take;
    wire        cfg_skip;
    reg         cfg_ack;
    reg         cfg_armed;
    reg         cfg_received;
    wire        status_ack_seen;
    wire        core_ready;
    wire        status_start;
    wire [3:0]  new_events;
    reg         status_loaded;
    reg         status_req;
    reg  [1:0]  core_settle;
    reg  [3:0]  event_pending;

    assign region_word   = {18'd0, region_height, 2'd0, region_width};
    assign mask_min_word = {23'd0, mask_min};
    assign status_word   = {27'd0, seen_bist, seen_config_done & ~cfg_round, seen_busy, seen_region_active, seen_tpl_valid};

    // register port
    assign access         = reg_req & ~reg_ack;
    assign write_region   = access & reg_write & (reg_addr == ADDR_REGION);
    assign write_floor    = access & reg_write & (reg_addr == ADDR_FLOOR);
    assign write_mask_min = access & reg_write & (reg_addr == ADDR_MASK_MIN);
    assign write_error    = access & reg_write & (reg_addr == ADDR_ERROR);

    always @(*) begin
        case (reg_addr)
            ADDR_ID:       read_value = ID_VALUE;
            ADDR_REGION:   read_value = region_word;
            ADDR_FLOOR:    read_value = floor_value;
            ADDR_MASK_MIN: read_value = mask_min_word;
            ADDR_STATUS:   read_value = status_word;
            ADDR_ERROR:    read_value = {28'd0, error_bits};
            ADDR_TILES:    read_value = {21'd0, seen_tiles};
            default:       read_value = 32'd0;
        endcase
    end

    always @(posedge clk_ctrl or negedge ctrl_rst_n) begin
        if (!ctrl_rst_n) begin
            reg_ack   <= 1'b0;
            reg_rdata <= 32'd0;
        end else if (access) begin
            reg_ack <= 1'b1;
            if (!reg_write) begin
                reg_rdata <= read_value;
            end
        end else if (!reg_req) begin
            reg_ack <= 1'b0;
        end
    end

    always @(posedge clk_ctrl or negedge ctrl_rst_n) begin
        if (!ctrl_rst_n) begin
            region_width  <= 6'd32;
            region_height <= 6'd32;
            floor_value   <= 32'h00000100;
            mask_min      <= 9'd32;
        end else begin
            if (write_region) begin
                region_width  <= clamp_tiles(reg_wdata[5:0]);
                region_height <= clamp_tiles(reg_wdata[13:8]);
            end
            if (write_floor) begin
                floor_value <= reg_wdata;
            end
            if (write_mask_min) begin
                mask_min <= reg_wdata[8:0];
            end
        end
    end

    // error bits, an event wins over a clear in the same cycle
    always @(posedge clk_ctrl or negedge ctrl_rst_n) begin
        if (!ctrl_rst_n) begin
            error_bits <= 4'd0;
        end else begin
            if (write_error) begin
                error_bits <= (error_bits & ~reg_wdata[3:0]) | status_events;
            end else begin
                error_bits <= error_bits | status_events;
            end
        end
    end

    // status from the core
    sync_2ff u_status_req_sync (
        .clk   (clk_ctrl),
        .rst_n (ctrl_rst_n),
        .d     (status_req),
        .q     (status_req_seen)
    );

    assign status_take   = status_req_seen & ~status_ack;
    assign status_events = status_take ? status_hold_events : 4'd0;

    always @(posedge clk_ctrl or negedge ctrl_rst_n) begin
        if (!ctrl_rst_n) begin
            status_ack         <= 1'b0;
            seen_tpl_valid     <= 1'b0;
            seen_region_active <= 1'b0;
            seen_busy          <= 1'b0;
            seen_config_done   <= 1'b0;
            seen_bist          <= 1'b0;
            seen_tiles         <= 11'd0;
        end else if (status_take) begin
            status_ack         <= 1'b1;
            seen_tpl_valid     <= status_hold_flags[0];
            seen_region_active <= status_hold_flags[1];
            seen_busy          <= status_hold_flags[2];
            seen_config_done   <= status_hold_flags[3];
            seen_bist          <= status_hold_flags[4];
            seen_tiles         <= status_hold_tiles;
        end else if (!status_req_seen) begin
            status_ack <= 1'b0;
        end
    end

    // configuration sender
    sync_2ff u_cfg_ack_sync (
        .clk   (clk_ctrl),
        .rst_n (ctrl_rst_n),
        .d     (cfg_ack),
        .q     (cfg_ack_seen)
    );

    // The core reset reaches this domain through its own reset_sync and is
    // synchronized again, as the control reset is in the core. While it is
    // low no word is sent, a request in flight is withdrawn, and every word
    // is marked to be sent again once the core runs.
    sync_2ff u_core_running_sync (
        .clk   (clk_ctrl),
        .rst_n (ctrl_rst_n),
        .d     (core_rst_ctrl_n),
        .q     (core_running)
    );

    // the synchronized acknowledge reads low for two cycles after a reset
    // even when the core still holds it high, so the sender waits first
    assign ctrl_ready = (ctrl_settle == 2'd3);
    assign cfg_idle   = ~cfg_req & ~cfg_loaded & ~cfg_ack_seen & ctrl_ready & core_running;
    assign cfg_start  = cfg_idle & cfg_pending;

    // a core that has lost its copy reports config_done low, and two status
    // words after the last round are needed to be sure the report is new
    assign resend = ~cfg_round & (status_age == 2'd2) & ~seen_config_done;

    always @(posedge clk_ctrl or negedge ctrl_rst_n) begin
        if (!ctrl_rst_n) begin
            ctrl_settle <= 2'd0;
        end else if (!ctrl_ready) begin
            ctrl_settle <= ctrl_settle + 2'd1;
        end
    end

    // all three words cross in every handshake, so that a write waits for
    // at most the handshake in flight and its own
    always @(posedge clk_ctrl) begin
        if (cfg_start) begin
            cfg_hold_data <= {mask_min, floor_value, region_height, region_width};
        end
    end

    always @(posedge clk_ctrl or negedge ctrl_rst_n) begin
        if (!ctrl_rst_n) begin
            cfg_pending <= 1'b1;
            cfg_round   <= 1'b1;
            cfg_loaded  <= 1'b0;
            cfg_req     <= 1'b0;
            status_age  <= 2'd0;
        end else begin
            if (resend | ~core_running | write_region | write_floor | write_mask_min) begin
                cfg_pending <= 1'b1;
            end else if (cfg_start) begin
                cfg_pending <= 1'b0;
            end

            if (resend | ~core_running) begin
                cfg_round <= 1'b1;
            end else if (cfg_round & cfg_idle & ~cfg_pending) begin
                cfg_round <= 1'b0;
            end

            cfg_loaded <= cfg_start;
            if (!core_running) begin
                cfg_req <= 1'b0;
            end else if (cfg_loaded) begin
                cfg_req <= 1'b1;
            end else if (cfg_ack_seen) begin
                cfg_req <= 1'b0;
            end

            if (resend | cfg_round) begin
                status_age <= 2'd0;
            end else if (status_take & (status_age != 2'd2)) begin
                status_age <= status_age + 2'd1;
            end
        end
    end

    // configuration receiver in the core
    sync_2ff u_cfg_req_sync (
        .clk   (clk_core),
        .rst_n (core_rst_n),
        .d     (cfg_req),
        .q     (cfg_req_seen)
    );

    // The control reset reaches the core through its own reset_sync, whose
    // output falls asynchronously, so it is synchronized again before it
    // gates anything here. It falls within three edges of the assertion and
    // stays low for at least two, so a request that the reset cut short is
    // taken, if at all, before the received flag is cleared.
    sync_2ff u_ctrl_running_sync (
        .clk   (clk_core),
        .rst_n (core_rst_n),
        .d     (ctrl_rst_core_n),
        .q     (ctrl_running)
    );

    // After a core reset a request is taken only once the line has been
    // seen low, since a request raised before the release may hold a word
    // loaded before later writes. The control domain withdraws such a
    // request when it sees the core reset. A reset short enough for the core
    // to leave it first finds the request still up, and acknowledges it
    // unread; the control domain then sends every word again. core_ready
    // waits until the request synchronizer holds a sample of the line.
    assign cfg_take = cfg_req_seen & ~cfg_ack & ctrl_running & cfg_armed;
    assign cfg_skip = cfg_req_seen & ~cfg_ack & ~cfg_armed & core_ready;
    assign cfg_done = cfg_received & ctrl_running;

    always @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            cfg_ack      <= 1'b0;
            cfg_armed    <= 1'b0;
            cfg_received <= 1'b0;
            cfg_width    <= 6'd32;
            cfg_height   <= 6'd32;
            cfg_floor    <= 32'h00000100;
            cfg_mask_min <= 9'd32;
        end else begin
            if (!ctrl_running) begin
                cfg_received <= 1'b0;
            end else if (cfg_take) begin
                cfg_received <= 1'b1;
            end

            if (core_ready & ~cfg_req_seen) begin
                cfg_armed <= 1'b1;
            end

            if (cfg_skip) begin
                cfg_ack <= 1'b1;
            end else if (cfg_take) begin
                cfg_ack      <= 1'b1;
                cfg_width    <= cfg_hold_data[5:0];
                cfg_height   <= cfg_hold_data[11:6];
                cfg_floor    <= cfg_hold_data[43:12];
                cfg_mask_min <= cfg_hold_data[52:44];
            end else if (!cfg_req_seen) begin
                cfg_ack <= 1'b0;
            end
        end
    end

    // status sender in the core
    sync_2ff u_status_ack_sync (
        .clk   (clk_core),
        .rst_n (core_rst_n),
        .d     (status_ack),
        .q     (status_ack_seen)
    );

    assign new_events   = {overflow_event, tpl_frame_event, map_frame_event, tpl_refused_event};
    assign core_ready   = (core_settle == 2'd3);
    assign status_start = ~status_req & ~status_loaded & ~status_ack_seen & core_ready;

    always @(posedge clk_core) begin
        if (status_start) begin
            status_hold_flags  <= {bist_active, cfg_done, busy, region_active, tpl_valid};
            status_hold_tiles  <= tiles;
            status_hold_events <= event_pending | new_events;
        end
    end

    always @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            core_settle   <= 2'd0;
            status_loaded <= 1'b0;
            status_req    <= 1'b0;
            event_pending <= 4'd0;
        end else begin
            if (!core_ready) begin
                core_settle <= core_settle + 2'd1;
            end

            status_loaded <= status_start;
            if (status_loaded) begin
                status_req <= 1'b1;
            end else if (status_ack_seen) begin
                status_req <= 1'b0;
            end

            if (status_start) begin
                event_pending <= 4'd0;
            end else begin
                event_pending <= event_pending | new_events;
            end
        end
    end

endmodule
