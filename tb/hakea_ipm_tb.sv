`timescale 1ns/1ps

module hakea_ipm_tb;
  import ipm_tb_pkg::*;

  // LIMITS
  localparam real HCLK_PERIOD_NS = 15.15;
  localparam int SCAN_CHAINS = 10;
  localparam int COMMIT_WAIT_LIMIT = 64;       // hclk cycles of a commit handshake
  localparam int RESET_COMMIT_WAIT_LIMIT = 4;  // hclk cycles of a write while the core is in reset
  localparam int DRAIN_CYCLES = 1000;
  localparam int WARP_ROW_TOLERANCE = 4;
  localparam int HOLDOFF_TOLERANCE = 2;
  localparam int COUNTER_TOLERANCE = 4;        // cycles the line counter inside may trail this mirror
  localparam int SKID_BEATS = 2;               // beats the edge input takes ahead of the lanes
  localparam int SKIP_LATENCY = 2000;          // memory latency while the skip tail runs
  localparam int TAIL_REGISTERS = 6;
  localparam int TAIL_INDEX [TAIL_REGISTERS] = '{REG_BANDS, REG_GROUND_X, REG_GROUND_X0, REG_GROUND_Z,
                                                 REG_GROUND_ZFAR, REG_GROUND_H};
  localparam logic [31:0] TAIL_VALUES [TAIL_REGISTERS] = '{32'h281C_03C0, 1, 32'h3FFF0, 66, 1024, 32};
  localparam int TAIL_LEFT_CODE = 35;
  localparam int TAIL_RIGHT_CODE = 48;
  localparam int MISMATCH_PRINT_LIMIT = 4;
  localparam int CORE_RESET_CYCLES = 400;
  localparam int FABRIC_RESET_CYCLES = 24;
  localparam int SHORT_RESET_CYCLES [2] = '{1, 2};
  localparam int FABRIC_RELEASE_EDGES = 3;     // hclk rising edges from hresetn high to ahb_hreadyout high
  localparam logic [31:0] PARTIAL_UPDATE = 32'h0123_0456;

  // CLOCKS AND RESETS
  real clk_period_ns = 7.30;
  logic clk = 1'b0;
  logic hclk = 1'b0;
  // Both resets fall just after time 0, so that flops behind a stopped clock gate see a reset edge
  logic rst_n = 1'b1;
  logic hresetn = 1'b1;

  initial begin
    #1;
    rst_n = 1'b0;
    hresetn = 1'b0;
  end
  bit clocks_stopped = 0;
  int cycle = 0;
  int hclk_cycle = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period_ns))
      clk_period_ns = 7.30;
    forever begin
      #(clk_period_ns / 2.0);
      clk = !clk && !clocks_stopped;
    end
  end

  initial begin
    #2.3;
    forever begin
      #(HCLK_PERIOD_NS / 2.0);
      hclk = !hclk && !clocks_stopped;
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  always @(posedge hclk)
    hclk_cycle <= hclk_cycle + 1;

  // Control changes are made just after a rising edge, and monitors look just after a falling edge, when
  // the drivers have set the values that the next rising edge samples.
  task automatic clk_control_point();
    @(posedge clk);
    #0.5;
  endtask

  task automatic hclk_control_point();
    @(posedge hclk);
    #0.5;
  endtask

  // DESIGN UNDER TEST
  logic [31:0] edge_tdata;
  logic edge_tvalid;
  logic edge_tuser;
  logic edge_tlast;
  logic edge_tready;
  logic [1:0] axi_arid;
  logic [31:0] axi_araddr;
  logic [7:0] axi_arlen;
  logic [2:0] axi_arsize;
  logic [1:0] axi_arburst;
  logic axi_arvalid;
  logic axi_arready;
  logic [1:0] axi_rid;
  logic [63:0] axi_rdata;
  logic [1:0] axi_rresp;
  logic axi_rlast;
  logic axi_rvalid;
  logic axi_rready;
  logic [7:0] view_tdata;
  logic view_tvalid;
  logic view_tuser;
  logic view_tlast;
  logic view_tready;
  logic ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic ahb_hresp;
  logic irq;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  hakea_ipm dut (
    .clk(clk),
    .rst_n(rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .edge_tdata(edge_tdata),
    .edge_tvalid(edge_tvalid),
    .edge_tuser(edge_tuser),
    .edge_tlast(edge_tlast),
    .edge_tready(edge_tready),
    .axi_arid(axi_arid),
    .axi_araddr(axi_araddr),
    .axi_arlen(axi_arlen),
    .axi_arsize(axi_arsize),
    .axi_arburst(axi_arburst),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_rid(axi_rid),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .axi_rlast(axi_rlast),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .view_tdata(view_tdata),
    .view_tvalid(view_tvalid),
    .view_tuser(view_tuser),
    .view_tlast(view_tlast),
    .view_tready(view_tready),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hresp(ahb_hresp),
    .irq(irq),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // TESTBENCH PARTS
  ipm_tb_edge_source source (
    .clk(clk),
    .edge_tdata(edge_tdata),
    .edge_tvalid(edge_tvalid),
    .edge_tuser(edge_tuser),
    .edge_tlast(edge_tlast),
    .edge_tready(edge_tready)
  );

  ipm_tb_axi_memory memory (
    .clk(clk),
    .rst_n(rst_n),
    .hresetn(hresetn),
    .axi_arid(axi_arid),
    .axi_araddr(axi_araddr),
    .axi_arlen(axi_arlen),
    .axi_arsize(axi_arsize),
    .axi_arburst(axi_arburst),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_rid(axi_rid),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .axi_rlast(axi_rlast),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready)
  );

  ipm_tb_view_sink sink (
    .clk(clk),
    .rst_n(rst_n),
    .view_tdata(view_tdata),
    .view_tvalid(view_tvalid),
    .view_tuser(view_tuser),
    .view_tlast(view_tlast),
    .view_tready(view_tready)
  );

  ipm_tb_ahb_master bus (
    .hclk(hclk),
    .hresetn(hresetn),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hresp(ahb_hresp)
  );

  // RUN SETTINGS
  string test_name = "";
  bit stalls_expected = 0;      // only the hold-off tail of the frames run may hold beats off
  int expected_skips = 0;
  int watchdog_cycles = 0;
  bit started = 0;
  int pass = 0;

  // FRAME RECORDS
  int first_beat [MAX_FRAMES];
  int commit_beat [MAX_FRAMES];
  int tag_beat [MAX_FRAMES];
  logic [31:0] status_bits [MAX_FRAMES];
  bit warp_error [MAX_FRAMES];
  int accepted_in_frame [MAX_FRAMES];
  int accepted_in_region [MAX_FRAMES];

  // COMMITS
  int commit_request = 0;
  int landed_frame = 0;
  logic [31:0] live_config [CONFIG_REGISTERS];
  bit reset_on_commit = 0;      // a fabric reset hits the next commit handshake

  // LINE COUNTER MIRROR
  bit mirror_active = 0;
  int mirror_row = 0;
  int mirror_phase = 0;
  int mirror_frame = -1;
  bit mirror_by_counter = 0;
  bit mirror_open = 0;
  int mirror_beats = 0;
  int counter_event_cycle = 0;
  bit mirror_due_marked = 0;
  int due_in_epoch = 0;
  int views_at_epoch = 0;
  int address_check_cycle [$];
  int address_check_views [$];

  // EDGE STREAM MEASUREMENT
  typedef enum int {NOTHING_ACCEPTED, VOTING_BEAT, SILENT_BEAT, UNCERTAIN_BEAT} accepted_kind_t;
  bit ready_seen = 0;
  accepted_kind_t accepted_before = NOTHING_ACCEPTED;
  bit stall_open = 0;
  bit rate_active = 0;
  longint offered_cycles = 0;
  longint accepted_beats = 0;
  int voting_followed = 0;
  int voting_paced = 0;
  int lane_backlog = 0;
  int lane_backlog_peak = 0;
  int lane_allowance = 0;
  bit ready_low_before = 0;
  int region_stalls = 0;
  int rst_n_low_cycles = 0;
  int rst_n_high_cycles = 0;

  // PUBLISHES
  bit bus_busy = 0;
  bit fabric_reset_active = 0;
  bit fabric_publish_reset_done = 0;
  int publishes = 0;
  int publishes_since_fabric_reset = 0;
  int irq_error_beats = 0;
  int previous_irq_error_beats = 0;
  int irq_region_stalls = 0;
  logic irq_before = 1'b0;

  // FABRIC RELEASES
  int fabric_releases = 0;
  int fabric_releases_checked = 0;

  // LAST RESULTS
  logic [31:0] published [RESULT_WORDS];
  logic [31:0] published_status = '0;

  // WARP TIMING
  bit warp_start_open = 1;
  int warp_start_cycle [MAX_FRAMES];
  int views_seen = 0;

  // CASE LOADING
  function automatic string case_of(string test);
    case (test)
      "frames": return "no_beat_frame";
      "commit": return "commit_midframe";
      "reset_core", "reset_fabric": return "reset_short";
      default: return test;
    endcase
  endfunction

  function automatic bit load_case();
    string names [5] = '{"case.mem", "config.mem", "beats.mem", "results.mem", "view.mem"};
    int idle_entries;
    foreach (names[i]) begin
      if (!file_exists(case_file(names[i]))) begin
        fail($sformatf("case file %s is missing", case_file(names[i])));
        return 0;
      end
    end
    $readmemh(case_file("case.mem"), case_words);
    $readmemh(case_file("config.mem"), config_words);
    $readmemh(case_file("beats.mem"), beat_words);
    $readmemh(case_file("results.mem"), result_words);
    $readmemh(case_file("view.mem"), view_bytes);

    frame_total = int'(case_words[0]);
    view_width = int'(case_words[1]);
    view_height = int'(case_words[2]);
    beat_total = int'(case_words[8]);
    idle_entries = int'(case_words[12]);
    expected_skips = int'(case_words[11]);
    if (frame_total < 1 || frame_total > MAX_FRAMES || case_words[13] != RECORD_WORDS
        || HEADER_WORDS + frame_total * RECORD_WORDS + 2 * idle_entries > CASE_WORDS) begin
      fail($sformatf("case.mem gives %0d frames of %0d words and %0d idle entries", frame_total, case_words[13],
                     idle_entries));
      return 0;
    end
    if (view_width < 1 || view_width > 512 || view_height < 1 || view_height > 256
        || frame_total * view_width * view_height > MAX_VIEW_BYTES) begin
      fail($sformatf("case.mem gives a %0d x %0d view for %0d frames", view_width, view_height, frame_total));
      return 0;
    end
    if (beat_total < 0 || beat_total >= MAX_BEATS || beat_words[beat_total] !== 56'hFF_FFFF_FFFF_FFFF) begin
      fail($sformatf("beats.mem does not end after the %0d beats that case.mem gives", beat_total));
      return 0;
    end
    for (int i = 0; i < MAX_BEATS; i++)
      extra_idle[i] = 0;
    for (int i = 0; i < idle_entries; i++)
      extra_idle[case_words[HEADER_WORDS + frame_total * RECORD_WORDS + 2 * i]]
        += int'(case_words[HEADER_WORDS + frame_total * RECORD_WORDS + 2 * i + 1]);
    for (int f = 0; f < MAX_FRAMES; f++) begin
      first_beat[f] = -1;
      commit_beat[f] = -1;
      tag_beat[f] = -1;
      status_bits[f] = '0;
      warp_error[f] = 0;
      warp_start_cycle[f] = -1;
      if (f < frame_total) begin
        first_beat[f] = (frame_record(f, 0) == NO_BEAT) ? -1 : int'(frame_record(f, 0));
        commit_beat[f] = (frame_record(f, 1) == NO_BEAT) ? -1 : int'(frame_record(f, 1));
        tag_beat[f] = int'(frame_record(f, 2));
        status_bits[f] = frame_record(f, 3);
        warp_error[f] = frame_record(f, 4) != 0;
        if (frame_config(f, REG_VIEW_SIZE) != ((view_height << 16) | view_width))
          fail($sformatf("configuration of frame %0d sets VIEW_SIZE 0x%08h against a %0d x %0d view", f,
                         frame_config(f, REG_VIEW_SIZE), view_width, view_height));
      end
    end
    return 1;
  endfunction

  function automatic int region_top(int frame);
    return int'(frame_config(frame, REG_REGION) & 32'h7FF);
  endfunction

  function automatic int region_bottom(int frame);
    return int'((frame_config(frame, REG_REGION) >> 16) & 32'h7FF);
  endfunction

  function automatic int clamp_frame(int frame);
    if (frame < 0)
      return 0;
    return (frame >= frame_total) ? frame_total - 1 : frame;
  endfunction

  function automatic bit same_config(int frame, int other);
    for (int i = 0; i < CONFIG_REGISTERS; i++)
      if (frame_config(frame, i) != frame_config(other, i))
        return 0;
    return 1;
  endfunction

  // PASSES
  // A pass sends the case from its first beat. After rst_n the expected data equals a fresh run, so the
  // reset test starts a new pass.
  function automatic void begin_pass();
    pass++;
    for (int f = 0; f < MAX_FRAMES; f++) begin
      accepted_in_frame[f] = 0;
      accepted_in_region[f] = 0;
      result_outcome[f] = (f < frame_total) ? EXPECTED : LOST;
      view_outcome[f] = (f < frame_total) ? EXPECTED : LOST;
    end
    sink.search_from = 0;
    sink.after_case = 0;
    commit_request = 0;
    landed_frame = 0;
    source.restart();
    update_stop();
  endfunction

  // The first beat of a frame waits until the frame's configuration has landed.
  function automatic void update_stop();
    int stop;
    stop = beat_total;
    for (int f = frame_total - 1; f > landed_frame; f--)
      if (first_beat[f] >= 0)
        stop = first_beat[f];
    source.stop_before = stop;
  endfunction

  // BUS ACCESS
  task automatic bus_acquire();
    while (bus_busy)
      @(negedge hclk);
    bus_busy = 1;
  endtask

  task automatic bus_release();
    bus_busy = 0;
  endtask

  task automatic bus_read(input logic [11:0] address, output logic [31:0] data);
    int waits;
    bus.transfer(0, address, '0, data, waits);
  endtask

  task automatic bus_write(input logic [11:0] address, input logic [31:0] data, output int waits);
    logic [31:0] unused;
    bus.transfer(1, address, data, unused, waits);
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] expected,
                             input string what);
    logic [31:0] data;
    bus_read(address, data);
    if (!bus.aborted && (data & mask) !== (expected & mask))
      fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h", what, address, data & mask,
                     expected & mask));
  endtask

  // REGISTER CHECKS
  // CTRL.COMMIT may read 1 right after reset while the core fetches its configuration.
  task automatic check_reset_values(input string when);
    expect_read(ADDR_ID, '1, ID_VALUE, when);
    expect_read(ADDR_CTRL, rst_n ? ~CTRL_COMMIT : '1, '0, when);
    expect_read(ADDR_STATUS, ~STATUS_CORE_IN_RESET, '0, when);
    expect_read(ADDR_FRAME_COUNT, '1, '0, when);
    expect_read(ADDR_HOLDOFF_COUNT, '1, '0, when);
    expect_read(ADDR_SKIP_COUNT, '1, '0, when);
    for (int i = 0; i < CONFIG_REGISTERS; i++)
      expect_read(ADDR_CONFIG + 12'(4 * i), '1, CONFIG_RESET[i], when);
    for (int i = 0; i < RESULT_WORDS; i++)
      expect_read(ADDR_RESULTS + 12'(4 * i), '1, '0, when);
    expect_read(12'h018, '1, '0, when);
    expect_read(12'h074, '1, '0, when);
    expect_read(12'h200, '1, '0, when);
    expect_read(12'hFFC, '1, '0, when);
    for (int i = 0; i < CONFIG_REGISTERS; i++)
      live_config[i] = CONFIG_RESET[i];
  endtask

  task automatic check_register_access();
    int waits;
    for (int i = 0; i < CONFIG_REGISTERS; i++)
      bus_write(ADDR_CONFIG + 12'(4 * i), '1, waits);
    for (int i = 0; i < CONFIG_REGISTERS; i++) begin
      expect_read(ADDR_CONFIG + 12'(4 * i), '1, CONFIG_MASK[i], "fields of an all-ones write");
      live_config[i] = CONFIG_MASK[i];
    end
    bus_write(ADDR_ID, 32'h0, waits);
    bus_write(ADDR_FRAME_COUNT, 32'hFFFF_FFFF, waits);
    bus_write(ADDR_STATUS, 32'hFFFF_FFFF, waits);
    bus_write(12'h074, 32'hFFFF_FFFF, waits);
    bus_write(ADDR_RESULTS, 32'hFFFF_FFFF, waits);
    expect_read(ADDR_ID, '1, ID_VALUE, "write to a read-only register");
    expect_read(ADDR_FRAME_COUNT, '1, '0, "write to a read-only register");
    expect_read(ADDR_STATUS, ~STATUS_CORE_IN_RESET, '0, "write of ones to STATUS");
    expect_read(12'h074, '1, '0, "write to an unmapped address");
    expect_read(ADDR_RESULTS, '1, '0, "write to a result register");
  endtask

  task automatic read_back_config(input int frame);
    for (int i = 0; i < CONFIG_REGISTERS; i++)
      expect_read(ADDR_CONFIG + 12'(4 * i), '1, frame_config(frame, i) & CONFIG_MASK[i], "configuration read-back");
  endtask

  // COMMIT
  // Writes the registers of a frame that differ from the live copy, then commits. The configuration write
  // placed right behind the commit waits for the handshake, so CTRL.COMMIT must read 0 after it.
  task automatic commit_config(input int frame, input bit core_in_reset, input bit write_all);
    int waits;
    int limit;
    logic [31:0] data;
    limit = core_in_reset ? RESET_COMMIT_WAIT_LIMIT : COMMIT_WAIT_LIMIT;
    for (int i = 0; i < CONFIG_REGISTERS; i++) begin
      if (write_all || live_config[i] != frame_config(frame, i)) begin
        bus_write(ADDR_CONFIG + 12'(4 * i), frame_config(frame, i), waits);
        if (core_in_reset && waits > limit)
          fail($sformatf("configuration write waited %0d cycles while the core is in reset", waits));
        live_config[i] = frame_config(frame, i);
      end
    end
    bus_write(ADDR_CTRL, CTRL_IRQ_ENABLE | CTRL_COMMIT, waits);
    if (waits > limit)
      fail($sformatf("commit write waited %0d cycles", waits));
    if (reset_on_commit) begin
      reset_on_commit = 0;
      hclk_control_point();
      hresetn = 1'b0;
      fabric_reset($sformatf("during the commit of frame %0d", frame), frame, FABRIC_RESET_CYCLES);
      return;
    end
    bus_write(ADDR_CONFIG + 12'(4 * REG_BORDER), frame_config(frame, REG_BORDER), waits);
    if (waits > limit)
      fail($sformatf("write behind a commit waited %0d cycles (limit %0d%s)", waits, limit,
                     core_in_reset ? ", core in reset" : ""));
    bus_read(ADDR_CTRL, data);
    if (!bus.aborted && data !== CTRL_IRQ_ENABLE)
      fail($sformatf("CTRL reads 0x%08h after the write behind a commit, expected 0x%08h", data, CTRL_IRQ_ENABLE));
  endtask

  always begin : commit_handler
    wait (started);
    @(negedge hclk);
    if (commit_request > landed_frame && !fabric_reset_active) begin
      int frame;
      int in_pass;
      frame = commit_request;
      in_pass = pass;
      bus_acquire();
      commit_config(frame, 0, 0);
      bus_release();
      if (pass == in_pass && frame > landed_frame) begin
        landed_frame = frame;
        update_stop();
      end
    end
  end

  // LINE COUNTER MIRROR
  // Follows the frame sequence of the specification from the port, to know which frame is open, when the
  // warp row passes and when a frame start retags a luma buffer.
  function automatic void mark_due();
    if (mirror_frame >= 0 && !mirror_due_marked) begin
      mirror_due_marked = 1;
      due_in_epoch++;
    end
  endfunction

  function automatic void retag(int frame);
    set_buffer_tag(frame_config(frame, REG_LUMA_BASE) & 32'hFFFF_FFE0,
                   frame_config(frame, REG_LUMA_STRIDE) & 32'h0000_FFE0, frame);
  endfunction

  function automatic void start_frame(int frame, bit by_counter);
    mark_due();
    mirror_due_marked = 0;
    mirror_frame = frame;
    mirror_by_counter = by_counter;
    mirror_open = 1;
    mirror_beats = 0;
    if (by_counter)
      counter_event_cycle = cycle;
    if (frame >= frame_total)
      sink.after_case = 1;
    if (frame < 0 || frame >= frame_total)
      return;
    retag(frame);
    if (landed_frame < frame && !same_config(frame, landed_frame))
      fail($sformatf("frame %0d starts before its configuration has landed", frame));
  endfunction

  function automatic void mirror_step();
    int frame;
    frame = clamp_frame(mirror_frame);
    if (mirror_phase >= int'(frame_config(frame, REG_LINE_PERIOD) & 32'hFFFF) - 1) begin
      mirror_phase = 0;
      if (mirror_row + 1 >= int'(frame_config(frame, REG_FRAME_LINES) & 32'h7FF)) begin
        mirror_row = 0;
        start_frame(mirror_frame + 1, 1);
      end else begin
        mirror_row++;
        if (mirror_open && mirror_row == region_bottom(frame) + 1) begin
          mirror_open = 0;
          counter_event_cycle = cycle;
        end
      end
    end else begin
      mirror_phase++;
    end
  endfunction

  // A beat votes when its frame is open and its row is in the region. Close to a frame start or close made by
  // the line counter, the counter inside may not have moved yet, so the beat is left uncertain.
  function automatic accepted_kind_t accepted_kind(int row);
    int frame;
    frame = clamp_frame(mirror_frame);
    if (cycle - counter_event_cycle <= COUNTER_TOLERANCE)
      return UNCERTAIN_BEAT;
    if (mirror_open && row >= region_top(frame) && row <= region_bottom(frame))
      return VOTING_BEAT;
    return SILENT_BEAT;
  endfunction

  function automatic accepted_kind_t mirror_cycle(bit accept, int beat);
    int row;
    int frame;
    bit tuser;
    if (accept) begin
      row = source.beat_row(beat);
      frame = source.beat_frame(beat);
      tuser = beat_words[beat][33];
    end
    if (!mirror_active) begin
      if (accept && tuser) begin
        mirror_active = 1;
        start_frame(frame, 0);
        mirror_row = row;
        mirror_phase = 0;
        mirror_beats = 1;
        if (row > region_bottom(clamp_frame(mirror_frame)))
          mirror_open = 0;
        return accepted_kind(row);
      end
      return accept ? SILENT_BEAT : NOTHING_ACCEPTED;
    end
    if (accept && tuser) begin
      if (!(mirror_by_counter && mirror_beats == 0))
        start_frame(frame, 0);
      else if (frame != mirror_frame && frame < frame_total)
        fail($sformatf("the line counter opened frame %0d, but its first beat belongs to case frame %0d",
                       mirror_frame, frame));
      mirror_row = row;
      mirror_phase = 0;
    end else if (accept && row != mirror_row) begin
      mirror_row = row;
      mirror_phase = 0;
    end else begin
      mirror_step();
    end
    if (accept)
      mirror_beats++;
    if (accept && row > region_bottom(clamp_frame(mirror_frame)))
      mirror_open = 0;
    if (mirror_row >= int'((frame_config(clamp_frame(mirror_frame), REG_FRAME_LINES) >> 16) & 32'h7FF))
      mark_due();
    return accept ? accepted_kind(row) : NOTHING_ACCEPTED;
  endfunction

  // CORE RESET BOOKKEEPING
  function automatic void enter_core_reset();
    mirror_active = 0;
    mirror_open = 0;
    mirror_frame = -1;
    mirror_due_marked = 0;
    due_in_epoch = 0;
    address_check_cycle.delete();
    address_check_views.delete();
    ready_seen = 0;
    rate_active = 0;
    region_stalls = 0;
    memory.mark_reset();
  endfunction

  // EDGE AND READ ADDRESS MONITOR
  always @(negedge clk) begin
    #0.5;
    monitor_clk();
  end

  function automatic void monitor_clk();
    bit accept;
    int beat;
    int frame;
    int row;
    int views;
    bit ready_low;
    string preceding;
    string offered;

    if (!rst_n) begin
      rst_n_high_cycles = 0;
      if (rst_n_low_cycles == 0 && started)
        enter_core_reset();
      rst_n_low_cycles++;
      if (rst_n_low_cycles > 1 && edge_tready === 1'b1)
        fail("edge_tready high while rst_n is asserted");
      accepted_before = NOTHING_ACCEPTED;
      stall_open = 0;
      lane_backlog = 0;
      lane_allowance = 0;
      ready_low_before = 0;
      return;
    end
    rst_n_low_cycles = 0;
    rst_n_high_cycles++;
    if (!started)
      return;

    // EDGE STREAM
    accept = (edge_tvalid === 1'b1) && (edge_tready === 1'b1);
    beat = source.beat_index;
    if (edge_tready === 1'b1)
      ready_seen = 1;
    if (edge_tvalid === 1'b1 && rate_active)
      offered_cycles++;

    // PACING
    // Two lanes lower edge_tready after accepted beats that vote, four lanes never. A low cycle is pacing
    // only while voting beats still owe the lanes cycles, and never follows another low cycle. Any other
    // low cycle must hold off an in-region beat of a new frame, which only the hold-off tail sends.
    if (ready_seen && accepted_before == VOTING_BEAT && !stalls_expected) begin
      voting_followed++;
      if (edge_tready !== 1'b1)
        voting_paced++;
    end
    ready_low = ready_seen && edge_tready !== 1'b1;
    if (ready_low && (lane_allowance == 0 || ready_low_before)) begin
      frame = clamp_frame(source.beat_frame(beat));
      row = source.beat_row(beat);
      if (stalls_expected && edge_tvalid === 1'b1 && row >= region_top(frame) && row <= region_bottom(frame)) begin
        if (region_stalls < 65535)
          region_stalls++;
      end else if (!stall_open) begin
        preceding = "with no voting beat waiting for the lanes";
        if (ready_low_before)
          preceding = "for a second cycle";
        offered = "no beat offered";
        if (edge_tvalid === 1'b1)
          offered = $sformatf("beat %0d (row %0d) offered", beat, row);
        fail($sformatf("edge_tready low at cycle %0d %s, with %s", cycle, preceding, offered));
        stall_open = 1;
      end
    end else begin
      stall_open = 0;
    end
    ready_low_before = ready_low;
    if (accept) begin
      if (!rate_active) begin
        rate_active = 1;
        offered_cycles = 1;
      end
      accepted_beats++;
      frame = source.beat_frame(beat);
      row = source.beat_row(beat);
      if (frame < frame_total) begin
        accepted_in_frame[frame]++;
        if (row >= region_top(frame) && row <= region_bottom(frame))
          accepted_in_region[frame]++;
      end
      for (int f = 0; f < frame_total; f++) begin
        if (commit_beat[f] == beat && f > commit_request)
          commit_request = f;
        if (tag_beat[f] == beat)
          retag(f);
      end
    end
    accepted_before = mirror_cycle(accept, beat);

    // Two lanes need two cycles for each voting beat. The backlog counts those cycles still owed; it may
    // reach what the skid buffer holds beyond the beat in the lanes. The allowance also counts the beats
    // whose vote is uncertain.
    if (lane_backlog > 0)
      lane_backlog--;
    if (lane_allowance > 0)
      lane_allowance--;
    if (accepted_before == VOTING_BEAT)
      lane_backlog += 2;
    if (accepted_before == VOTING_BEAT || accepted_before == UNCERTAIN_BEAT)
      lane_allowance += 2;
    if (lane_backlog > lane_backlog_peak)
      lane_backlog_peak = lane_backlog;

    // READ ADDRESSES
    // A read needs a warp that is due and whose view has not ended. The check waits a few cycles, because
    // the line counter inside follows the port a cycle or two behind this mirror.
    while (address_check_cycle.size() > 0 && address_check_cycle[0] + WARP_ROW_TOLERANCE <= cycle) begin
      if (due_in_epoch <= address_check_views[0])
        fail($sformatf("read address issued at cycle %0d before the line counter reached the warp row (%0d warps due, %0d views done)",
                       address_check_cycle[0], due_in_epoch, address_check_views[0]));
      void'(address_check_cycle.pop_front());
      void'(address_check_views.pop_front());
    end
    if (axi_arvalid === 1'b1 && axi_arready === 1'b1) begin
      views = sink.views_done + sink.views_aborted - views_at_epoch;
      address_check_cycle.push_back(cycle + 1);
      address_check_views.push_back(views);
      if (warp_start_open) begin
        warp_start_open = 0;
        if (views_seen < MAX_FRAMES)
          warp_start_cycle[views_seen] = cycle + 1;
      end
    end
    if (sink.views_done + sink.views_aborted != views_seen) begin
      views_seen = sink.views_done + sink.views_aborted;
      warp_start_open = 1;
    end
  endfunction

  // FABRIC MONITOR
  always @(negedge hclk) begin
    #0.5;
    if (!hresetn && irq === 1'b1 && hclk_cycle > 2)
      fail("irq high while hresetn is asserted");
    if (irq === 1'b1 && irq_before !== 1'b1) begin
      previous_irq_error_beats = irq_error_beats;
      irq_error_beats = memory.error_beats;
      irq_region_stalls = region_stalls;
    end
    irq_before = irq;
    if (test_name == "reset_fabric" && !hresetn && ahb_hreadyout !== 1'b0 && hclk_cycle > 2)
      fail("ahb_hreadyout high while hresetn is asserted");
  end

  // RELEASE LATENCY
  // The reset_fabric run raises hresetn just after an hclk rising edge. ahb_hreadyout must stay low after
  // the first two rising edges that follow and be high after the third.
  always @(posedge hresetn) begin
    if (test_name == "reset_fabric") begin
      bit complete;
      complete = 1;
      for (int edges = 1; edges <= FABRIC_RELEASE_EDGES; edges++) begin
        @(posedge hclk);
        @(negedge hclk);
        #0.5;
        if (!hresetn) begin
          complete = 0;
          break;
        end
        if (ahb_hreadyout !== 1'(edges == FABRIC_RELEASE_EDGES)) begin
          fail($sformatf("ahb_hreadyout is %b after hclk rising edge %0d of the hresetn release, expected to rise on edge %0d",
                         ahb_hreadyout, edges, FABRIC_RELEASE_EDGES));
          break;
        end
      end
      if (complete)
        fabric_releases_checked++;
    end
  end

  // INTERSECTION OF THE SPECIFICATION
  function automatic longint table_cos(int code);
    return longint'($floor(16384.0 * $cos(code * 3.14159265358979 / 64.0) + 0.5));
  endfunction

  function automatic longint table_sin(int code);
    return longint'($floor(16384.0 * $sin(code * 3.14159265358979 / 64.0) + 0.5));
  endfunction

  function automatic longint saturate16(longint value);
    if (value > 32767)
      return 32767;
    return (value < -32768) ? -32768 : value;
  endfunction

  // Found flags, measurement and vanishing point that the last published peaks give under the RHO, PEAK and
  // WINDOW registers of a frame, against what was published with them.
  function automatic void check_intersection(int frame, string what);
    logic [31:0] rho;
    logic [31:0] peak;
    logic [31:0] window;
    longint code [2];
    longint offset [2];
    longint distance [2];
    bit found [2];
    longint det;
    longint nx;
    longint ny;
    longint vx;
    longint vy;
    bit measured;
    logic [31:0] expected_status;
    logic [31:0] expected_vanish;
    rho = frame_config(frame, REG_RHO);
    peak = frame_config(frame, REG_PEAK);
    window = frame_config(frame, REG_WINDOW);
    offset[0] = longint'($signed(rho[13:4]));
    offset[1] = longint'($signed(rho[25:16]));
    for (int band = 0; band < 2; band++) begin
      code[band] = longint'(published[5 + band][21:16]);
      distance[band] = (longint'(published[5 + band][29:24]) + offset[band]) <<< rho[2:0];
      found[band] = published[5 + band][15:0] >= peak[15:0];
    end

    measured = 0;
    vx = 0;
    vy = 0;
    if (found[0] && found[1]) begin
      det = (table_cos(code[0]) * table_sin(code[1]) - table_sin(code[0]) * table_cos(code[1])) >>> 14;
      if ((det < 0 ? -det : det) >= longint'(peak[30:16])) begin
        nx = distance[0] * table_sin(code[1]) - distance[1] * table_sin(code[0]);
        ny = distance[1] * table_cos(code[0]) - distance[0] * table_cos(code[1]);
        vx = saturate16(nx * 16 / det);
        vy = saturate16(ny * 16 / det);
        measured = (vx < 0 ? -vx : vx) <= 16 * longint'(window[10:0])
                   && (vy < 0 ? -vy : vy) <= 16 * longint'(window[26:16]);
      end
    end
    if (!measured) begin
      vx = 0;
      vy = 0;
    end
    expected_status = {28'b0, found[1], found[0], measured, 1'b0};
    expected_vanish = {16'(vy), 16'(vx)};
    if ((published_status & 32'hE) !== expected_status || published[4] !== expected_vanish)
      fail($sformatf("%s: peaks at codes %0d and %0d give STATUS bits 0x%0h and VANISH 0x%08h, published 0x%0h and 0x%08h",
                     what, code[0], code[1], expected_status, expected_vanish, published_status & 32'hE, published[4]));
  endfunction

  // WARP OF THE SPECIFICATION
  function automatic longint homography(int index);
    return longint'($signed(published[8 + index]));
  endfunction

  function automatic longint warp_w(int u, int v);
    return homography(6) * u + homography(7) * v + homography(8);
  endfunction

  // View pixel (u, v) of the last published homography, warped as the specification defines it.
  function automatic logic [7:0] warp_pixel(int u, int v, logic [31:0] base, logic [31:0] stride, logic [7:0] border,
                                            int tag, output bit outside);
    longint x;
    longint y;
    longint w;
    longint normalized;
    longint reciprocal;
    longint x_scaled;
    longint y_scaled;
    longint x_fixed;
    longint y_fixed;
    longint x_integer;
    longint y_integer;
    longint x_fraction;
    longint y_fraction;
    longint corner [4];
    int exponent;
    int shift;
    outside = 1;
    x = homography(0) * u + homography(1) * v + homography(2);
    y = homography(3) * u + homography(4) * v + homography(5);
    w = warp_w(u, v);
    if (w <= 0)
      return border;

    exponent = 0;
    while ((w >> (exponent + 1)) != 0)
      exponent++;
    shift = exponent - 23;
    normalized = (shift >= 0) ? (w >> shift) : (w << -shift);
    reciprocal = (longint'(1) << 47) / normalized;
    if (reciprocal > (longint'(1) << 24) - 1)
      reciprocal = (longint'(1) << 24) - 1;

    shift += 8;
    x_scaled = (shift >= 0) ? (x >>> shift) : (x << -shift);
    y_scaled = (shift >= 0) ? (y >>> shift) : (y << -shift);
    if (x_scaled < -(longint'(1) << 23) || x_scaled >= (longint'(1) << 23)
        || y_scaled < -(longint'(1) << 23) || y_scaled >= (longint'(1) << 23))
      return border;
    x_fixed = (x_scaled * reciprocal) >>> 28;
    y_fixed = (y_scaled * reciprocal) >>> 28;
    x_integer = x_fixed >>> 6;
    y_integer = y_fixed >>> 6;
    x_fraction = x_fixed & 63;
    y_fraction = y_fixed & 63;
    if (x_integer < 0 || x_integer > 1918 || y_integer < 0 || y_integer > 1078)
      return border;
    outside = 0;

    for (int i = 0; i < 4; i++)
      corner[i] = longint'(luma(base + 32'(y_integer + i / 2) * stride + 32'(x_integer + i % 2), tag));
    return 8'(((corner[0] * (64 - x_fraction) + corner[1] * x_fraction) * (64 - y_fraction)
               + (corner[2] * (64 - x_fraction) + corner[3] * x_fraction) * y_fraction + 2048) >> 12);
  endfunction

  // PUBLISH HANDLING
  task automatic handle_publish();
    logic [31:0] status;
    logic [31:0] count;
    logic [31:0] holdoff;
    logic [31:0] skip;
    logic [31:0] words [RESULT_WORDS];
    bit axi_error_expected;
    int frame;
    int mismatches;
    int waits;

    bus_read(ADDR_STATUS, status);
    bus_read(ADDR_FRAME_COUNT, count);
    for (int i = 0; i < RESULT_WORDS; i++)
      bus_read(ADDR_RESULTS + 12'(4 * i), words[i]);
    bus_read(ADDR_HOLDOFF_COUNT, holdoff);
    bus_read(ADDR_SKIP_COUNT, skip);
    if (bus.aborted)
      return;
    publishes++;
    publishes_since_fabric_reset++;

    // COMMON CHECKS
    if ((status & STATUS_FRAME_DONE) == 0)
      fail("irq high with FRAME_DONE clear");
    if (count !== 32'(publishes_since_fabric_reset & 16'hFFFF))
      fail($sformatf("FRAME_COUNT reads %0d, expected %0d", count, publishes_since_fabric_reset));
    axi_error_expected = irq_error_beats > previous_irq_error_beats;
    if (status[4] !== axi_error_expected)
      fail($sformatf("STATUS AXI_ERROR reads %b, expected %b from %0d error beats since the last publish",
                     status[4], axi_error_expected, irq_error_beats - previous_irq_error_beats));
    if (rst_n_high_cycles > 64 && status[5] !== 1'b0)
      fail("STATUS CORE_IN_RESET set with the core running");
    if (stalls_expected) begin
      note($sformatf("HOLDOFF_COUNT reads %0d, the stream saw %0d held in-region cycles", holdoff, irq_region_stalls));
      if ((int'(holdoff) > irq_region_stalls + HOLDOFF_TOLERANCE || int'(holdoff) + HOLDOFF_TOLERANCE < irq_region_stalls))
        fail($sformatf("HOLDOFF_COUNT reads %0d, the stream saw %0d held cycles", holdoff, irq_region_stalls));
      if ((holdoff == 0) != (irq_region_stalls == 0))
        fail($sformatf("HOLDOFF_COUNT reads %0d, the stream saw %0d held cycles", holdoff, irq_region_stalls));
    end else if (holdoff !== 32'(case_words[10])) begin
      fail($sformatf("HOLDOFF_COUNT reads %0d, expected %0d", holdoff, case_words[10]));
    end
    if (skip !== 32'(expected_skips))
      fail($sformatf("SKIP_COUNT reads %0d, expected %0d", skip, expected_skips));

    for (int i = 0; i < RESULT_WORDS; i++)
      published[i] = words[i];
    published_status = status;

    // WHICH FRAME
    frame = -1;
    for (int f = 0; f < frame_total && frame < 0; f++) begin
      if (result_outcome[f] == EXPECTED || result_outcome[f] == OPTIONAL) begin
        mismatches = 0;
        for (int i = 0; i < RESULT_WORDS; i++)
          if (words[i] !== frame_result(f, i))
            mismatches++;
        if (mismatches == 0) begin
          frame = f;
        end else if (result_outcome[f] == OPTIONAL) begin
          result_outcome[f] = LOST;
        end else begin
          fail($sformatf("results of frame %0d differ in %0d words", f, mismatches));
          for (int i = 0; i < RESULT_WORDS; i++)
            if (words[i] !== frame_result(f, i))
              $display("  register 0x%03h reads 0x%08h, expected 0x%08h", ADDR_RESULTS + 12'(4 * i), words[i],
                       frame_result(f, i));
          frame = f;
        end
      end
    end
    if (frame >= 0) begin
      result_outcome[frame] = DONE;
      note($sformatf("frame %0d published", frame));
      check_intersection(frame, $sformatf("frame %0d", frame));
      if ((status & (STATUS_MEASURED | STATUS_LEFT_FOUND | STATUS_RIGHT_FOUND))
          !== (status_bits[frame] & (STATUS_MEASURED | STATUS_LEFT_FOUND | STATUS_RIGHT_FOUND)))
        fail($sformatf("STATUS reads 0x%02h after frame %0d, expected MEASURED, LEFT_FOUND, RIGHT_FOUND 0x%02h",
                       status, frame, status_bits[frame] & 32'hE));
    end else if (mirror_frame >= frame_total) begin
      // The line counter keeps opening frames after the case's last one, and each is closed and published.
      note("a frame of the line counter published after the case");
    end else begin
      fail($sformatf("interrupt with no frame left to publish (FRAME_COUNT %0d)", count));
    end

    // CLEAR
    bus_write(ADDR_STATUS, STATUS_FRAME_DONE | STATUS_AXI_ERROR, waits);
    repeat (6) begin
      @(negedge hclk);
      if (irq !== 1'b1)
        break;
    end
    if (irq === 1'b1) begin
      bus_read(ADDR_FRAME_COUNT, count);
      if (count == 32'(publishes_since_fabric_reset & 16'hFFFF))
        fail("irq stays high after FRAME_DONE is cleared");
    end
  endtask

  // FABRIC RESET
  // Entered with the bus held and hresetn just asserted. Checks the reset state, gives the first access in
  // the first cycle after release and restores the landed configuration as software would.
  task automatic fabric_reset(input string why, input int restore_frame, input int cycles);
    logic [31:0] status;
    fabric_reset_active = 1;
    note($sformatf("hresetn asserted %s", why));
    repeat (cycles) @(negedge hclk);
    hclk_control_point();
    hresetn = 1'b1;
    fabric_releases++;
    source.skip_gap = 1;
    expect_read(ADDR_ID, '1, ID_VALUE, "first access after hresetn");
    expect_read(ADDR_CTRL, '1, '0, "after hresetn");
    for (int i = 0; i < CONFIG_REGISTERS; i++)
      expect_read(ADDR_CONFIG + 12'(4 * i), '1, CONFIG_RESET[i], "after hresetn");
    for (int i = 0; i < CONFIG_REGISTERS; i++)
      live_config[i] = CONFIG_RESET[i];

    // A result withdrawn by the reset may be published again right after it, so the result registers are
    // checked only when none has landed.
    bus_read(ADDR_STATUS, status);
    publishes_since_fabric_reset = 0;
    if ((status & STATUS_FRAME_DONE) == 0) begin
      if ((status & ~STATUS_CORE_IN_RESET) != 0)
        fail($sformatf("STATUS reads 0x%02h after hresetn", status));
      expect_read(ADDR_FRAME_COUNT, '1, '0, "after hresetn");
      expect_read(ADDR_HOLDOFF_COUNT, '1, '0, "after hresetn");
      expect_read(ADDR_SKIP_COUNT, '1, '0, "after hresetn");
      for (int i = 0; i < RESULT_WORDS; i++)
        expect_read(ADDR_RESULTS + 12'(4 * i), '1, '0, "after hresetn");
    end
    commit_config(restore_frame, 0, 1);
    fabric_reset_active = 0;
  endtask

  always begin : publish_handler
    wait (started);
    @(negedge hclk);
    if (irq === 1'b1 && hresetn && !fabric_reset_active) begin
      bus_acquire();
      if (irq === 1'b1 && hresetn) begin
        if (test_name == "reset_fabric" && publishes == 0 && !fabric_publish_reset_done) begin
          fabric_publish_reset_done = 1;
          result_outcome[0] = OPTIONAL;
          hclk_control_point();
          hresetn = 1'b0;
          fabric_reset("while frame 0 is being published", landed_frame, FABRIC_RESET_CYCLES);
        end else begin
          handle_publish();
        end
      end
      bus_release();
    end
  end

  // CORE RESET
  // Asserted in mid-traffic with a commit in flight. During the reset the configuration of frame 0 is
  // committed again for the next pass and an uncommitted partial update is left in the live registers.
  task automatic core_reset(input string why);
    int waits;
    int start;
    logic [31:0] data;

    bus_acquire();
    bus_write(ADDR_CTRL, CTRL_IRQ_ENABLE | CTRL_COMMIT, waits);
    clk_control_point();
    rst_n = 1'b0;
    source.hold = 1;
    start = cycle;
    note($sformatf("rst_n asserted %s, %0d bursts outstanding", why, memory.queue_count));
    for (int f = 0; f < frame_total; f++) begin
      if (result_outcome[f] == EXPECTED)
        result_outcome[f] = LOST;
      if (view_outcome[f] == EXPECTED)
        view_outcome[f] = LOST;
    end

    data = '0;
    for (int i = 0; i < 16 && (data & STATUS_CORE_IN_RESET) == 0; i++)
      bus_read(ADDR_STATUS, data);
    if ((data & STATUS_CORE_IN_RESET) == 0)
      fail("STATUS CORE_IN_RESET stays clear while rst_n is asserted");
    expect_read(ADDR_CTRL, CTRL_COMMIT, '0, "commit pending across a core reset");
    commit_config(0, 1, 1);
    bus_write(ADDR_CONFIG + 12'(4 * REG_REGION), PARTIAL_UPDATE, waits);
    live_config[REG_REGION] = PARTIAL_UPDATE;
    bus_write(ADDR_CONFIG + 12'(4 * REG_BANDS), PARTIAL_UPDATE, waits);
    live_config[REG_BANDS] = PARTIAL_UPDATE;
    bus_write(ADDR_CONFIG + 12'(4 * REG_RHO), PARTIAL_UPDATE, waits);
    live_config[REG_RHO] = PARTIAL_UPDATE;
    if (waits > RESET_COMMIT_WAIT_LIMIT)
      fail($sformatf("configuration write waited %0d cycles while the core is in reset", waits));

    while (cycle < start + CORE_RESET_CYCLES || !memory.drained())
      @(negedge clk);

    // release, with an edge beat and a bus access in the first cycle after it
    begin_pass();
    clk_control_point();
    rst_n = 1'b1;
    source.hold = 0;
    source.skip_gap = 1;
    views_at_epoch = sink.views_done + sink.views_aborted;
    expect_read(ADDR_ID, '1, ID_VALUE, "first access after rst_n");
    bus_release();
  endtask

  // SCENARIOS
  task automatic scenario_core_reset();
    bit fill;
    // mid-fill: frame 0 published, its warp reading
    while (!(result_outcome[0] == DONE && memory.queue_count > 0) && accepted_in_frame[1] == 0)
      @(negedge clk);
    fill = memory.queue_count > 0;
    if (!fill)
      fail("no tile fill was in flight while frame 0's warp ran");
    core_reset("while frame 0's warp fills a tile");

    // mid-frame: in frame 0's region
    while (accepted_in_region[0] < 16 && accepted_in_frame[0] < frame_beats(0))
      @(negedge clk);
    if (accepted_in_region[0] == 0)
      fail("the second core reset came before frame 0's region");
    core_reset("in the region of frame 0");
  endtask

  function automatic int frame_beats(int frame);
    return int'(frame_record(frame, 5));
  endfunction

  task automatic scenario_fabric_reset();
    // mid-commit: the commit of frame 1's configuration
    reset_on_commit = 1;
  endtask

  // Pulses of one and two hclk cycles once the fabric side has run the whole case. A synchronizer flop
  // that missed the reset still holds a one then, and releases an edge early.
  task automatic short_fabric_resets();
    string length;
    foreach (SHORT_RESET_CYCLES[i]) begin
      if (SHORT_RESET_CYCLES[i] == 1)
        length = "one hclk cycle";
      else
        length = $sformatf("%0d hclk cycles", SHORT_RESET_CYCLES[i]);
      bus_acquire();
      hclk_control_point();
      hresetn = 1'b0;
      fabric_reset($sformatf("for %s after the case", length), landed_frame, SHORT_RESET_CYCLES[i]);
      bus_release();
    end
    if (fabric_releases_checked != fabric_releases)
      fail($sformatf("the latency of ahb_hreadyout was checked on %0d of %0d hresetn releases",
                     fabric_releases_checked, fabric_releases));
  endtask

  // The hold-off tail after the case. It starts in the sky rows of a frame that the line counter opened,
  // votes that frame and closes it with a beat below the region, and at once starts a new frame whose
  // in-region beats arrive during the clear, so they must be held off and counted.
  task automatic holdoff_tail();
    int frame;
    int top;
    int bottom;
    int index;
    int target;
    frame = frame_total - 1;
    top = region_top(frame);
    bottom = region_bottom(frame);
    index = beat_total;
    add_tail_beat(index, 0, 1, top, 7);
    for (int i = 0; i < 64; i++)
      add_tail_beat(index, 0, 0, top + i / 32, 100 + 13 * i);
    add_tail_beat(index, 0, 0, bottom + 1, 5);
    add_tail_beat(index, 0, 1, top, 11);
    for (int i = 0; i < 400; i++)
      add_tail_beat(index, 0, 0, top + i / 200, 40 + 4 * i);
    beat_words[index] = '1;
    source.stop_before = beat_total;
    beat_total = index;
    // Wait a line past the counter's wrap. The counter inside trails this mirror by a cycle or two, and an
    // edge_tuser that reaches it before its wrap falls in the previous frame, which had no beat, so it would
    // only re-align and leave every beat of the tail outside a frame.
    while (!(mirror_active && mirror_by_counter && mirror_beats == 0 && mirror_row >= 1 && mirror_row + 2 < top))
      @(negedge clk);
    stalls_expected = 1;
    target = publishes + 2;
    source.stop_before = beat_total;
    note("hold-off tail sent");
    while (publishes < target)
      @(negedge clk);
    if (region_stalls == 0)
      fail("the hold-off tail held no beat off");
  endtask

  // The re-align tail. The counter's wrap opens a frame, and a commit that moves the principal point lands
  // before the frame's first beat. That beat carries edge_tuser in a frame with no beat yet, so it only
  // re-aligns the counter, and it votes with the configuration that the frame started with. The commit
  // applies to the next frame. The beat's one vote (code base_left, the only code of its four inside the
  // left window) must give the left peak that the frame's own principal point gives. The principal point
  // is committed back afterwards for the tails that follow.
  task automatic realign_tail();
    int frame;
    int first;
    int index;
    int row;
    int column;
    int code;
    int waits;
    int expected_bin;
    int epoch;
    logic [31:0] center;
    logic [31:0] moved;
    logic [31:0] expected_peak;
    frame = frame_total - 1;
    center = frame_config(frame, REG_CAM_CENTER);
    moved = center + 32'd10;
    row = region_top(frame) + 2;
    column = int'(center & 32'h7FF) - 60;
    code = int'((frame_config(frame, REG_BANDS) >> 16) & 32'h3F);
    expected_bin = vote_bin(frame_config(frame, REG_RHO), center, row, column, code, 0);
    if (expected_bin < 0 || vote_bin(frame_config(frame, REG_RHO), moved, row, column, code, 0) == expected_bin)
      fail("the re-align tail's beat does not tell the two principal points apart");
    first = beat_total;
    index = first;
    add_tail_beat(index, 0, 1, row, column, code - 2);
    beat_words[index] = '1;
    source.stop_before = first;
    beat_total = index;
    while (!(mirror_active && mirror_by_counter && mirror_beats == 0 && mirror_row >= 1 && mirror_row + 16 < row))
      @(negedge clk);
    epoch = mirror_frame;

    bus_acquire();
    bus_write(ADDR_CONFIG + 12'(4 * REG_CAM_CENTER), moved, waits);
    live_config[REG_CAM_CENTER] = moved;
    bus_write(ADDR_CTRL, CTRL_IRQ_ENABLE | CTRL_COMMIT, waits);
    bus_write(ADDR_CONFIG + 12'(4 * REG_BORDER), live_config[REG_BORDER], waits);
    expect_read(ADDR_CTRL, '1, CTRL_IRQ_ENABLE, "commit of the re-align tail");
    bus_release();
    if (mirror_frame != epoch || mirror_beats != 0 || mirror_row + 4 >= row)
      fail($sformatf("the re-align tail's commit ended at row %0d of another frame or after a beat", mirror_row));
    note("re-align tail sent");

    send_tail_beats(beat_total);
    expected_peak = {2'b00, 6'(expected_bin), 2'b00, 6'(code), 16'd9};
    if (published[5] !== expected_peak || published[6][15:0] !== 16'd0)
      fail($sformatf("re-align tail: PEAK_LEFT 0x%08h and right count %0d, expected 0x%08h and 0 from the frame's own principal point",
                     published[5], published[6][15:0], expected_peak));

    bus_acquire();
    bus_write(ADDR_CONFIG + 12'(4 * REG_CAM_CENTER), center, waits);
    live_config[REG_CAM_CENTER] = center;
    bus_write(ADDR_CTRL, CTRL_IRQ_ENABLE | CTRL_COMMIT, waits);
    bus_write(ADDR_CONFIG + 12'(4 * REG_BORDER), live_config[REG_BORDER], waits);
    bus_release();
  endtask

  // Rho bin of one vote of the specification, or -1 when the vote is dropped.
  function automatic int vote_bin(logic [31:0] rho, logic [31:0] center, int row, int column, int code, int band);
    longint accumulator;
    longint rounded;
    int shift;
    int bin;
    shift = int'(rho[2:0]);
    accumulator = longint'(column - int'(center[10:0])) * table_cos(code)
                  + longint'(row - int'(center[26:16])) * table_sin(code);
    rounded = (accumulator + (longint'(1) << (13 + shift))) >>> (14 + shift);
    bin = int'(rounded) - (band == 1 ? int'($signed(rho[25:16])) : int'($signed(rho[13:4])));
    return (bin < 0 || bin > 63) ? -1 : bin;
  endfunction

  // The warp tail. A frame is committed with the left band's theta window past code 32, and with a ground
  // patch 1 m ahead and 31 mm wide under a camera 31 mm high, so that W falls from about 2^10 to below 2^6
  // down the view. No case of the model reaches either. The frame holds two lines, at codes 35 and 48,
  // whose distances lie in the middles of their rho bins. Its peaks must give the published vanishing point,
  // and its view must be the warp of the specification under the homography that it publishes. A first
  // beat below the region makes the counter's beatless frame one that has had a beat, so that the tail's
  // edge_tuser starts a frame.
  task automatic warp_tail();
    int frame;
    int lines;
    int first;
    int index;
    int captures;
    int pixels;
    int near_pixels;
    int mismatches;
    int tag;
    int waits;
    bit outside;
    logic [31:0] base;
    logic [31:0] stride;
    logic [7:0] border;
    logic [7:0] expected;
    frame = frame_total - 1;
    lines = int'(frame_config(frame, REG_FRAME_LINES) & 32'h7FF);
    first = beat_total;
    index = first;
    add_tail_beat(index, 0, 0, lines - 8, 3);
    add_line_beats(index, frame);
    add_tail_beat(index, 0, 0, int'((frame_config(frame, REG_FRAME_LINES) >> 16) & 32'h7FF) + 4, 9);
    beat_words[index] = '1;
    source.stop_before = first;
    beat_total = index;
    while (!(mirror_by_counter && !mirror_open && mirror_row >= lines - 30 && mirror_row < lines - 20
             && memory.queue_count == 0))
      @(negedge clk);

    bus_acquire();
    for (int i = 0; i < TAIL_REGISTERS; i++) begin
      bus_write(ADDR_CONFIG + 12'(4 * TAIL_INDEX[i]), TAIL_VALUES[i], waits);
      live_config[TAIL_INDEX[i]] = TAIL_VALUES[i];
    end
    bus_write(ADDR_CTRL, CTRL_IRQ_ENABLE | CTRL_COMMIT, waits);
    bus_write(ADDR_CONFIG + 12'(4 * TAIL_INDEX[0]), TAIL_VALUES[0], waits);
    expect_read(ADDR_CTRL, '1, CTRL_IRQ_ENABLE, "commit of the warp tail");
    bus_release();
    note("warp tail sent");

    captures = sink.captures_done;
    sink.capture_next = 1;
    send_tail_beats(beat_total);
    if (published[5][21:16] != TAIL_LEFT_CODE || published[6][21:16] != TAIL_RIGHT_CODE)
      fail($sformatf("the lines of the warp tail peak at codes %0d and %0d, not %0d and %0d", published[5][21:16],
                     published[6][21:16], TAIL_LEFT_CODE, TAIL_RIGHT_CODE));
    check_intersection(frame, "warp tail");
    while (sink.captures_done == captures)
      @(negedge clk);

    base = frame_config(frame, REG_LUMA_BASE) & 32'hFFFF_FFE0;
    stride = frame_config(frame, REG_LUMA_STRIDE) & 32'h0000_FFE0;
    border = 8'(frame_config(frame, REG_BORDER));
    tag = buffer_tag[find_buffer(base)];
    pixels = view_width * view_height;
    near_pixels = 0;
    mismatches = 0;
    for (int i = 0; i < pixels; i++) begin
      expected = warp_pixel(i % view_width, i / view_width, base, stride, border, tag, outside);
      if (!outside && warp_w(i % view_width, i / view_width) < 256)
        near_pixels++;
      if (sink.captured[i] !== expected) begin
        if (mismatches < MISMATCH_PRINT_LIMIT)
          fail($sformatf("view of the warp tail pixel (%0d, %0d) is %0d, expected %0d", i % view_width,
                         i / view_width, sink.captured[i], expected));
        else
          failures++;
        mismatches++;
      end
    end
    if (near_pixels == 0)
      fail("no pixel of the warp tail has a W below 2^8 inside the frame");
  endtask

  // The skip tail. Frames A, B and C each close past the warp row, so each warp is due once the frame's
  // results are out. The memory answers slowly here, so A's warp still runs when B's is due: B's warp is
  // skipped, and C publishes a SKIP_COUNT of one. It follows the warp tail's frame, which has had beats, and
  // its first beat takes the counter back a few rows past that frame's warp row, away from the frame's end.
  task automatic skip_tail();
    int frame;
    int first;
    int index;
    int reads;
    frame = frame_total - 1;
    first = beat_total;
    index = first;
    add_tail_beat(index, 0, 0, int'((frame_config(frame, REG_FRAME_LINES) >> 16) & 32'h7FF) + 8, 5);
    for (int i = 0; i < 3; i++)
      add_frame_beats(index, frame, 800 + 13 * i);
    beat_words[index] = '1;
    source.stop_before = first;
    beat_total = index;
    while (memory.queue_count != 0)
      @(negedge clk);
    if (mirror_by_counter && mirror_beats == 0)
      fail($sformatf("the skip tail starts in a frame of the line counter that has had no beat (row %0d)", mirror_row));
    memory.latency = SKIP_LATENCY;
    note("skip tail sent");

    reads = memory.address_total;
    send_tail_beats(first + 3);
    while (memory.address_total == reads)
      @(negedge clk);
    send_tail_beats(first + 5);
    repeat (100) @(negedge clk);
    expected_skips++;
    send_tail_beats(first + 7);
  endtask

  // Beats of the two lines of the warp tail in raster order, the first with edge_tuser. A line at code k
  // holds the pixels whose x cos + y sin about the principal point rounds to its distance.
  function automatic void add_line_beats(inout int index, input int frame);
    int code [2];
    real distance [2];
    real angle;
    real y;
    int first;
    int cx;
    int cy;
    code = '{TAIL_LEFT_CODE, TAIL_RIGHT_CODE};
    distance = '{40.0, 8.0};
    cx = int'(frame_config(frame, REG_CAM_CENTER) & 32'h7FF);
    cy = int'((frame_config(frame, REG_CAM_CENTER) >> 16) & 32'h7FF);
    first = index;
    for (int row = region_top(frame); row <= region_bottom(frame); row++) begin
      for (int column = cx - 240; column < cx + 40; column++) begin
        int line;
        line = (column < cx) ? 0 : 1;
        angle = code[line] * 3.14159265358979 / 64.0;
        y = (distance[line] - (column - cx) * $cos(angle)) / $sin(angle);
        if (int'($floor(y + 0.5)) == row - cy)
          add_tail_beat(index, 0, index == first, row, column, code[line]);
      end
    end
  endfunction

  // A frame of two beats: an edge_tuser on the region's last row, and a beat four rows past the warp row.
  function automatic void add_frame_beats(inout int index, input int frame, input int column);
    add_tail_beat(index, 0, 1, region_bottom(frame), column);
    add_tail_beat(index, 0, 0, int'((frame_config(frame, REG_FRAME_LINES) >> 16) & 32'h7FF) + 4, 9);
  endfunction

  // Releases the tail beats before the given index and waits for the frame that they close to publish.
  task automatic send_tail_beats(input int stop);
    int target;
    target = publishes + 1;
    source.stop_before = stop;
    while (publishes < target)
      @(negedge clk);
  endtask

  function automatic void add_tail_beat(inout int index, input int gap, input bit tuser, input int row,
                                        input int column, input int angle = 16);
    beat_words[index] = {8'hFE, 8'(gap), 6'b0, tuser, 1'b0, 4'd9, 6'(angle), 11'(row), 11'(column)};
    extra_idle[index] = 0;
    index++;
  endfunction

  // POWER-UP
  // SCAN EXIT
  // The warp_border run starts as the chip leaves a scan test: test_mode high, so that the resets come from
  // the pins, and both clocks stopped while the resets are asserted and released. No flop is clocked in
  // reset, so every flop that qualifies a datapath register must take its reset from the pin alone. The
  // clocks then start, and test_mode falls once the reset synchronizers have released.
  task automatic scan_exit();
    test_mode = 1'b1;
    clocks_stopped = 1;
    #(20 * HCLK_PERIOD_NS);
    if (edge_tready !== 1'b0 || axi_arvalid !== 1'b0 || view_tvalid !== 1'b0 || irq !== 1'b0)
      fail($sformatf("outputs in reset with the clocks stopped: edge_tready %b, axi_arvalid %b, view_tvalid %b, irq %b",
                     edge_tready, axi_arvalid, view_tvalid, irq));
    rst_n = 1'b1;
    hresetn = 1'b1;
    #(2 * HCLK_PERIOD_NS);
    clocks_stopped = 0;
    repeat (4) @(posedge hclk);
    #0.5;
    test_mode = 1'b0;
  endtask

  task automatic power_up();
    if (test_name == "warp_border") begin
      scan_exit();
      return;
    end
    repeat (10) @(negedge clk);
    #0.5;
    if (edge_tready !== 1'b0 || axi_arvalid !== 1'b0 || view_tvalid !== 1'b0 || irq !== 1'b0)
      fail($sformatf("outputs in reset: edge_tready %b, axi_arvalid %b, view_tvalid %b, irq %b", edge_tready,
                     axi_arvalid, view_tvalid, irq));
    case (test_name)
      "reset_core": begin
        hclk_control_point();
        hresetn = 1'b1;
      end
      "reset_fabric": begin
        clk_control_point();
        rst_n = 1'b1;
        repeat (200) @(negedge clk);
        hclk_control_point();
        hresetn = 1'b1;
        fabric_releases++;
      end
      default: begin
        clk_control_point();
        rst_n = 1'b1;
        hresetn = 1'b1;
      end
    endcase
  endtask

  task automatic bring_up();
    logic [31:0] data;
    bus_acquire();
    expect_read(ADDR_ID, '1, ID_VALUE, "first access after hresetn");
    check_reset_values("after power-up");
    check_register_access();
    if (test_name == "reset_core") begin
      // a commit at boot with the core still in reset completes at once
      data = '0;
      for (int i = 0; i < 16 && (data & STATUS_CORE_IN_RESET) == 0; i++)
        bus_read(ADDR_STATUS, data);
      if ((data & STATUS_CORE_IN_RESET) == 0)
        fail("STATUS CORE_IN_RESET clear while rst_n is asserted");
      commit_config(0, 1, 1);
      clk_control_point();
      rst_n = 1'b1;
    end else begin
      commit_config(0, 0, 1);
    end
    read_back_config(0);
    bus_release();
  endtask

  // RUN
  function automatic void configure_run();
    longint beat_cycles;
    longint frame_period;
    case (test_name)
      "sustained_warp": sink.ready_pattern = 0;
      "frames", "multi_frame": sink.ready_pattern = 3;
      "reset_fabric": sink.ready_pattern = 2;
      "axi_error": begin
        sink.ready_pattern = 1;
        memory.arready_pattern = 1;
      end
      "warp_border": begin
        sink.ready_pattern = 2;
        memory.rvalid_pattern = 2;
      end
      default: sink.ready_pattern = 1;
    endcase
    memory.latency = int'(case_words[3]);
    memory.slverr_low = case_words[4];
    memory.slverr_high = case_words[5];
    memory.decerr_low = case_words[6];
    memory.decerr_high = case_words[7];

    beat_cycles = 0;
    for (int i = 0; i < beat_total; i++)
      beat_cycles += source.beat_gap(i) + 1;
    frame_period = longint'(frame_config(0, REG_LINE_PERIOD) & 32'hFFFF)
                   * longint'(frame_config(0, REG_FRAME_LINES) & 32'h7FF);
    watchdog_cycles = int'(20000 + 2 * beat_cycles + 2 * frame_period + 4 * view_width * view_height);
    if (test_name == "reset_core")
      watchdog_cycles *= 3;
  endfunction

  function automatic bit all_done();
    if (source.beat_index < beat_total)
      return 0;
    for (int f = 0; f < frame_total; f++)
      if (result_outcome[f] == EXPECTED || view_outcome[f] == EXPECTED)
        return 0;
    return 1;
  endfunction

  // The lane count is read from the acceptance pattern. Four lanes never lower edge_tready after a voting
  // beat, two lanes do once the skid buffer has filled, so a run whose beats are too sparse to fill it gives
  // no count (-1), and a run that both paces and outruns two lanes gives 0.
  function automatic int lanes_seen();
    bit outrun;
    outrun = lane_backlog_peak > 2 + SKID_BEATS;
    if (voting_paced > 0)
      return outrun ? 0 : 2;
    return outrun ? 4 : -1;
  endfunction

  task automatic final_checks();
    int lanes;
    bit any_error;
    for (int f = 0; f < frame_total; f++) begin
      if (result_outcome[f] == EXPECTED)
        fail($sformatf("frame %0d was never published", f));
      if (view_outcome[f] == EXPECTED)
        fail($sformatf("view of frame %0d never completed", f));
    end
    lanes = lanes_seen();
    if (lanes == 0)
      fail($sformatf("edge_tready low after %0d of %0d accepted beats that vote, yet voting beats came faster than two lanes take them (backlog %0d cycles)",
                     voting_paced, voting_followed, lane_backlog_peak));
    if (lanes == 2 && !case_words[9][1])
      fail("two-lane acceptance on a case that is valid only at four lanes");
    if (lanes == 4 && !case_words[9][0])
      fail("four-lane acceptance on a case that is valid only at two lanes");
    any_error = 0;
    for (int f = 0; f < frame_total; f++)
      any_error |= warp_error[f];
    if (any_error != (memory.error_beats > 0))
      fail($sformatf("the memory returned %0d error beats where the case expects %s", memory.error_beats,
                     any_error ? "some" : "none"));
  endtask

  task automatic report_figures();
    int frame;
    int lanes;
    real rate;
    if (test_name == "sustained_warp") begin
      frame = 0;
      if (sink.last_pixel_cycle[frame] < 0 || warp_start_cycle[0] < 0) begin
        fail("no complete view to measure the warp rate on");
      end else begin
        rate = real'(view_width * view_height) / real'(sink.last_pixel_cycle[frame] - warp_start_cycle[0] + 1);
        $display("bench warp of frame %0d: first read address at cycle %0d, first pixel at %0d, last at %0d",
                 frame, warp_start_cycle[0], sink.first_pixel_cycle[frame], sink.last_pixel_cycle[frame]);
        $display("FIGURE warp_px_per_cycle %0.4f", rate);
        $display("FIGURE warp_start_ns %0.1f", warp_start_cycle[0] * clk_period_ns);
        $display("FIGURE warp_end_ns %0.1f", sink.last_pixel_cycle[frame] * clk_period_ns);
      end
    end
    if (test_name == "sustained_vote") begin
      rate = (offered_cycles > 0) ? real'(accepted_beats) / real'(offered_cycles) : 0.0;
      lanes = lanes_seen();
      $display("bench edge stream: %0d beats accepted in %0d offered cycles, %0d of %0d voting beats held after, backlog up to %0d cycles",
               accepted_beats, offered_cycles, voting_paced, voting_followed, lane_backlog_peak);
      $display("FIGURE edge_px_per_cycle %0.4f", rate);
      if (lanes > 0)
        $display("FIGURE theta_lanes %0d", lanes);
      else
        fail("no lane count from the edge stream");
    end
  endtask

  task automatic finish_run();
    $display("bench summary: %0d publishes, %0d views, %0d views abandoned, %0d read bursts (%0d tiles, %0d error beats), %0d edge beats",
             publishes, sink.views_done, sink.views_aborted, memory.address_total, memory.tile_total,
             memory.error_beats, source.accepted_total);
    report_figures();
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d failed checks", failures);
    $finish;
  endtask

  task automatic wait_case_done();
    while (!all_done() && failures < FAILURE_PRINT_LIMIT)
      @(negedge clk);
  endtask

  initial begin : main
    if (!$value$plusargs("test=%s", test_name))
      test_name = "sustained_warp";
    case_directory = {"tests/cases/", case_of(test_name)};
    void'($value$plusargs("case=%s", case_directory));
    note($sformatf("test %s, case %s, clk %0.3f ns", test_name, case_directory, clk_period_ns));
    if (!load_case())
      finish_run();
    configure_run();

    power_up();
    bring_up();
    begin_pass();
    started = 1;
    source.hold = 0;
    if (test_name == "reset_core") begin
      scenario_core_reset();
    end else if (test_name == "reset_fabric") begin
      scenario_fabric_reset();
    end
    wait_case_done();
    if (test_name == "frames" && failures == 0) begin
      final_checks();
      holdoff_tail();
      realign_tail();
      warp_tail();
      skip_tail();
    end else begin
      repeat (DRAIN_CYCLES) @(negedge clk);
      if (test_name == "reset_fabric")
        short_fabric_resets();
      final_checks();
    end
    finish_run();
  end

  // WATCHDOG
  initial begin : watchdog
    wait (watchdog_cycles > 0);
    #(real'(watchdog_cycles) * clk_period_ns);
    fail($sformatf("watchdog after %0d cycles: %0d of %0d beats accepted, %0d publishes, %0d views", cycle,
                   source.accepted_total, beat_total, publishes, sink.views_done));
    for (int f = 0; f < frame_total; f++)
      $display("  frame %0d: result %s, view %s", f, result_outcome[f].name(), view_outcome[f].name());
    finish_run();
  end

endmodule
