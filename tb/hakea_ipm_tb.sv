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
  localparam int CLOSE_STEPS_CYCLES = 528;     // clk cycles of end-of-frame steps 1 to 5 at most
  localparam int PUBLISH_HCLK_CYCLES = 7;      // hclk cycles of the publish's handshake
  localparam int SKID_BEATS = 2;               // beats the edge input takes ahead of the lanes
  localparam int SKIP_LATENCY = 2000;          // memory latency while the skip tail runs
  localparam int TAIL_REGISTERS = 6;
  localparam int TAIL_INDEX [TAIL_REGISTERS] = '{REG_BANDS, REG_GROUND_X, REG_GROUND_X0, REG_GROUND_Z,
                                                 REG_GROUND_ZFAR, REG_GROUND_H};
  localparam logic [31:0] TAIL_VALUES [TAIL_REGISTERS] = '{32'h281C_03C0, 1, 32'h3FFF0, 66, 1024, 32};
  localparam int TAIL_FRAMES = 4;               // line counter frames that the tails of the frames run take
  localparam int LATE_START_VIEW_LINES = 16;    // lines after the warp row by which a small view is out
  localparam int LATE_START_MARGIN_LINES = 24;  // lines left before the wrap when the late start is sent
  localparam int TAIL_LEFT_CODE = 35;
  localparam int TAIL_RIGHT_CODE = 48;
  localparam int MISMATCH_PRINT_LIMIT = 4;
  localparam int CORE_RESET_CYCLES = 400;
  localparam int FABRIC_RESET_CYCLES = 24;
  localparam int SHORT_RESET_CYCLES [2] = '{1, 2};
  localparam int RELEASE_ACCESSES = 4;
  // First access after each hresetn release of fabric_reset: write (1) or read (0), the hclk edge after the
  // release that takes its address phase, and its wait states
  localparam bit RELEASE_WRITE [RELEASE_ACCESSES] = '{1, 0, 1, 0};
  localparam int RELEASE_EDGE [RELEASE_ACCESSES] = '{1, 1, 2, 3};
  localparam int RELEASE_WAITS [RELEASE_ACCESSES] = '{3, 4, 2, 2};
  localparam logic [31:0] RELEASE_DATA = 32'h0155_02AA;
  localparam int RESET_ACCESS_CYCLES = 6;      // hclk cycles of hresetn that an access in reset needs
  localparam logic [31:0] PARTIAL_UPDATE = 32'h0123_0456;
  localparam int NEXT_CASE_CYCLES = 300000;    // most watchdog cycles of a case played after the run's own
  localparam int QUIET_CYCLES = 1000;          // cycles with no read burst or view pixel that end a warp
  localparam int EARLY_CLOSE_LIMIT = 20000;    // cycles from a close by which its frame's view must be out
  // Frames that close before the warp of the frame ahead of them starts. The first pairs close frame B a
  // fixed delay after frame A, and the others one cycle apart from 6 cycles before A's interrupt on.
  localparam int EARLY_CLOSE_DELAYS [4] = '{90, 240, 390, 540};
  localparam int EARLY_CLOSE_WINDOW_START = -6;
  localparam int EARLY_CLOSE_LATENCIES [3] = '{20, 40, 60};
  localparam real EARLY_CLOSE_PHASE_NS = 2.0;  // hclk phase of the clk edge that takes frame A's close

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
  real hclk_rise_ns = 0.0;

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

  always @(posedge hclk) begin
    hclk_cycle <= hclk_cycle + 1;
    hclk_rise_ns = $realtime;
  end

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
  real watchdog_end_ns = 0.0;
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
  int held_from = MAX_BEATS;
  int landed_frame = 0;
  logic [31:0] live_config [CONFIG_REGISTERS];
  bit reset_on_commit = 0;      // a fabric reset hits the next commit handshake, which leaves hresetn asserted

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
  real mirror_start_ns = 0.0;
  bit close_publish_open = 0;
  real close_publish_ns = 0.0;
  int close_publish_row = 0;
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
  int holdoff_episodes = 0;     // hold-off sequences sent since the last fabric reset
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
  int release_accesses = 0;
  int accesses_in_reset = 0;
  bit core_reset_at_release = 0;  // rst_n is asserted at the next hresetn release, reaching the block first

  // LAST RESULTS
  logic [31:0] published [RESULT_WORDS];
  logic [31:0] published_status = '0;
  logic [31:0] published_holdoff = '0;
  logic [31:0] published_skips = '0;

  // WARP TIMING
  bit warp_start_open = 1;
  int warp_start_cycle [MAX_FRAMES];
  int views_seen = 0;
  int first_irq_cycle = -1;     // first cycle with irq high since a test cleared it

  // CASE LOADING
  function automatic string case_of(string test);
    case (test)
      "frames": return "no_beat_frame";
      "commit": return "commit_midframe";
      "reset_core", "reset_fabric": return "reset_short";
      default: return test;
    endcase
  endfunction

  // Case that a run plays after its own, from a reset of both domains
  function automatic string next_case_of(string test);
    case (test)
      "commit": return "close_before_warp";
      "frames": return "start_below_region";
      default: return "";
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
        || set_view_sizes() > MAX_VIEW_BYTES) begin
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
        if (frame_config(f, REG_VIEW_SIZE) != ((frame_view_height[f] << 16) | frame_view_width[f]))
          fail($sformatf("configuration of frame %0d sets VIEW_SIZE 0x%08h against a %0d x %0d view", f,
                         frame_config(f, REG_VIEW_SIZE), frame_view_width[f], frame_view_height[f]));
      end
    end
    return 1;
  endfunction

  // Each frame's view has the case's size, or its own VIEW_SIZE where case.mem says that sizes differ. Returns
  // the bytes of all views.
  function automatic int set_view_sizes();
    int start;
    start = 0;
    for (int f = 0; f < frame_total; f++) begin
      frame_view_width[f] = view_width;
      frame_view_height[f] = view_height;
      if (case_words[14][0]) begin
        frame_view_width[f] = int'(frame_config(f, REG_VIEW_SIZE) & 32'h3FF);
        frame_view_height[f] = int'((frame_config(f, REG_VIEW_SIZE) >> 16) & 32'h1FF);
      end
      frame_view_start[f] = start;
      start += frame_view_width[f] * frame_view_height[f];
    end
    return start;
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

  // The first beat of a frame waits until the frame's configuration has landed, and a test that times the
  // beats itself holds them from held_from on.
  function automatic void update_stop();
    int stop;
    stop = beat_total;
    for (int f = frame_total - 1; f > landed_frame; f--)
      if (first_beat[f] >= 0)
        stop = first_beat[f];
    source.stop_before = (stop < held_from) ? stop : held_from;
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
  // placed right behind the commit waits for the handshake, so CTRL.COMMIT must read 0 after it. A fabric
  // reset set up for the commit is asserted right after the commit write, and the caller runs it.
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
      return;
    end
    bus_write(ADDR_CONFIG + 12'(4 * REG_BORDER), frame_config(frame, REG_BORDER), waits);
    if (waits > limit)
      fail($sformatf("write behind a commit waited %0d cycles (limit %0d%s)", waits, limit,
                     core_in_reset ? ", core in reset" : ""));
    if (!core_in_reset && rst_n_high_cycles > 64 && !bus.aborted && waits == 0)
      fail("write behind a commit did not wait for the configuration handshake");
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
      if (!hresetn)
        fabric_reset($sformatf("during the commit of frame %0d", frame), frame, FABRIC_RESET_CYCLES);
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
    mirror_start_ns = $realtime;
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
          time_counter_close();
        end
      end
    end else begin
      mirror_phase++;
    end
  endfunction

  // CLOSE TO PUBLISH
  // A frame that the wrap opened and no beat reached closes on the line counter alone, which has then run
  // from the last beat through blanking and the sky rows. Its interrupt must come after that close and
  // within the end-of-frame bound, so an error in the line period shows once it adds up over those lines.
  // The frame must be well past its start, so that no earlier frame still waits for the sequencer.
  function automatic real close_publish_limit_ns();
    return (CLOSE_STEPS_CYCLES + COUNTER_TOLERANCE) * clk_period_ns + (PUBLISH_HCLK_CYCLES + 1) * HCLK_PERIOD_NS;
  endfunction

  function automatic bit sequencer_idle_close();
    return mirror_by_counter && mirror_beats == 0 && hresetn && !fabric_reset_active
           && $realtime - mirror_start_ns > 2.0 * close_publish_limit_ns();
  endfunction

  function automatic void time_counter_close();
    if (!sequencer_idle_close() || irq === 1'b1)
      return;
    close_publish_open = 1;
    close_publish_ns = $realtime;
    close_publish_row = mirror_row;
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
      if (!(mirror_by_counter && mirror_beats == 0 && mirror_open))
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
    close_publish_open = 0;
    mirror_open = 0;
    mirror_frame = -1;
    mirror_due_marked = 0;
    due_in_epoch = 0;
    address_check_cycle.delete();
    address_check_views.delete();
    ready_seen = 0;
    rate_active = 0;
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
    if (first_irq_cycle < 0 && irq === 1'b1)
      first_irq_cycle = cycle;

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
    if (irq === 1'b1 && irq_before !== 1'b1 && mirror_active && mirror_open && sequencer_idle_close())
      fail($sformatf("irq at cycle %0d with the line counter's frame open at row %0d, before the region's end",
                     cycle, mirror_row));
    if (close_publish_open && (!hresetn || fabric_reset_active)) begin
      close_publish_open = 0;
    end else if (close_publish_open && irq === 1'b1 && irq_before !== 1'b1) begin
      close_publish_open = 0;
      note($sformatf("irq %0.1f ns after the line counter closed its frame at row %0d",
                     $realtime - close_publish_ns, close_publish_row));
    end else if (close_publish_open && $realtime - close_publish_ns > close_publish_limit_ns()) begin
      close_publish_open = 0;
      fail($sformatf("no irq within %0.1f ns of the line counter's close at row %0d (cycle %0d)",
                     close_publish_limit_ns(), close_publish_row, cycle));
    end
    if (irq === 1'b1 && irq_before !== 1'b1) begin
      previous_irq_error_beats = irq_error_beats;
      irq_error_beats = memory.error_beats;
      irq_region_stalls = region_stalls;
    end
    irq_before = irq;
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
    int holdoff_margin;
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
    // The stream's count of held cycles may differ from the block's by a cycle or two in each hold-off
    // sequence, and the count runs on across the sequences of a run, so the margin grows with them.
    holdoff_margin = HOLDOFF_TOLERANCE * ((holdoff_episodes > 1) ? holdoff_episodes : 1);
    if (stalls_expected) begin
      note($sformatf("HOLDOFF_COUNT reads %0d, the stream saw %0d held in-region cycles", holdoff, irq_region_stalls));
      if ((int'(holdoff) > irq_region_stalls + holdoff_margin || int'(holdoff) + holdoff_margin < irq_region_stalls))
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
    published_holdoff = holdoff;
    published_skips = skip;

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

    // counts and a pending AXI error restart at the fabric reset
    expected_skips = 0;
    region_stalls = 0;
    holdoff_episodes = 0;
    irq_error_beats = memory.error_beats;
    note($sformatf("hresetn asserted %s", why));
    if (cycles >= RESET_ACCESS_CYCLES) begin
      access_in_reset();
      cycles -= RESET_ACCESS_CYCLES;
    end
    repeat (cycles) @(negedge hclk);
    hclk_control_point();

    // rst_n leads by 1 ps, so the block sees both resets low for that instant, as when rst_n arrives first.
    if (core_reset_at_release) begin
      rst_n = 1'b0;
      #0.001;
    end
    hresetn = 1'b1;
    source.skip_gap = 1;
    access_after_release();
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

  // A write and a read made while hresetn is asserted each end on the edge after their address phase, the
  // read with 0, and the write is ignored, which the read-back of the reset values after the release shows.
  task automatic access_in_reset();
    logic [31:0] data;
    int waits;
    logic [11:0] address;
    address = ADDR_CONFIG + 12'(4 * REG_REGION);
    bus.in_reset = 1;
    bus.transfer(1, address, RELEASE_DATA, data, waits);
    if (bus.data_waits != 0)
      fail($sformatf("write made while hresetn is asserted took %0d wait states, expected 0", bus.data_waits));
    bus.in_reset = 1;
    bus.transfer(0, address, '0, data, waits);
    if (bus.data_waits != 0 || data !== '0)
      fail($sformatf("read made while hresetn is asserted took %0d wait states and read 0x%08h, expected 0 and 0",
                     bus.data_waits, data));
    accesses_in_reset++;
  endtask

  // First access after an hresetn release, with its address phase on the edge that the table gives. A write
  // to a configuration register is read back and then set back to its reset value.
  task automatic access_after_release();
    int index;
    int waits;
    logic [31:0] data;
    logic [11:0] address;
    index = release_accesses % RELEASE_ACCESSES;
    release_accesses++;
    address = RELEASE_WRITE[index] ? ADDR_CONFIG + 12'(4 * REG_REGION) : ADDR_ID;
    repeat (RELEASE_EDGE[index] - 1) @(negedge hclk);
    bus.transfer(RELEASE_WRITE[index], address, RELEASE_DATA, data, waits);
    if (bus.aborted) begin
      fail("first access after hresetn met another reset");
      return;
    end
    if (bus.address_edge != RELEASE_EDGE[index] || bus.data_waits != RELEASE_WAITS[index])
      fail($sformatf("first %s after hresetn: address phase on hclk edge %0d with %0d wait states, expected edge %0d with %0d",
                     bus.access_name(RELEASE_WRITE[index]), bus.address_edge, bus.data_waits, RELEASE_EDGE[index],
                     RELEASE_WAITS[index]));
    if (RELEASE_WRITE[index]) begin
      expect_read(address, '1, RELEASE_DATA & CONFIG_MASK[REG_REGION], "read-back of the first write after hresetn");
      bus_write(address, CONFIG_RESET[REG_REGION], waits);
    end else if (data !== ID_VALUE) begin
      fail($sformatf("first read after hresetn returns 0x%08h from ID, expected 0x%08h", data, ID_VALUE));
    end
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
    if (release_accesses < RELEASE_ACCESSES || accesses_in_reset < 2)
      fail($sformatf("%0d of %0d first accesses after hresetn and %0d of 2 accesses in reset were made",
                     release_accesses, RELEASE_ACCESSES, accesses_in_reset));
  endtask

  // RESET TAILS
  // They follow the reset runs' own scenarios, on frames of their own sent after the case. Each begins with
  // the core just out of reset, so that its first edge_tuser starts a frame and the line counter holds
  // nothing from before.
  localparam int PULSE_CYCLES = 20;
  localparam int IDLE_CYCLES = 300;           // cycles without a burst, an address or a pixel that end a warp
  localparam int VIEW_WAIT_LIMIT = 20000;
  localparam int RESET_TAIL_CYCLES = 100000;  // watchdog allowance of the tails
  localparam int COUNT_LATENCY = 4000;        // memory latency while the skipping frames are sent
  localparam int SKIPPED_FRAMES = 3;
  // Assertion points after the edge that takes a tile's first address, in clk cycles
  localparam real STOP_PHASE [6] = '{0.05, 0.2, 0.4, 0.6, 0.8, 0.95};
  localparam int OVERLAP_LATENCY = 200;
  localparam int OVERLAP_BURSTS = 4;
  localparam int OVERLAP_FABRIC_CYCLES = 4;
  localparam int OVERLAP_CORE_CYCLES = 400;
  localparam int OVERLAP_FRAMES = 3;
  localparam int SHORT_PULSE_POINTS = 12;
  localparam int SHORT_PULSE_LAST = 4;        // hclk cycles between the last point and the unpulsed interrupt
  localparam real SHORT_PULSE_NS = 1.0;
  localparam real SHORT_PULSE_MARGIN_NS = 0.2;
  localparam int SHORT_PULSE_SETTLE = 60;     // hclk cycles for a landing and its interrupt to be handled

  real clk_rise_ns = 0.0;
  real irq_rise_ns = 0.0;
  real rst_n_fall_ns = 0.0;

  always @(posedge clk)
    clk_rise_ns = $realtime;

  always @(posedge irq)
    irq_rise_ns = $realtime;

  always @(negedge rst_n)
    rst_n_fall_ns = $realtime;

  // ADDRESS STOP
  // An address offered before rst_n may complete its handshake, but none may be offered from the assertion on.
  always @(posedge axi_arvalid) begin
    if (started && rst_n !== 1'b1)
      fail($sformatf("axi_arvalid rose with address 0x%08h %0.2f ns after rst_n was asserted", axi_araddr,
                     $realtime - rst_n_fall_ns));
  end

  task automatic reset_tails();
    if (test_name == "reset_core") begin
      address_stop_sweep();
      count_tail(0);
      foreach (CARRY_PULSE_CYCLES[i])
        skip_carry_tail(CARRY_PULSE_CYCLES[i], CARRY_LATENCIES[i], 0);
      skip_carry_tail(PULSE_CYCLES, CARRY_LATENCIES[1], 1);
      holdoff_carry_tail(CARRY_PULSE_CYCLES[0], 0);
      holdoff_carry_tail(CARRY_PULSE_CYCLES[2], 1);
      error_tail();
      foreach (ERROR_LATENCIES[i])
        error_publish_tail(ERROR_LATENCIES[i], 0);
      publish_pulse_sweep();
      joint_reset_tail(1);
      joint_reset_tail(0);
    end else if (test_name == "reset_fabric") begin
      count_tail(1);
      foreach (ERROR_LATENCIES[i])
        error_publish_tail(ERROR_LATENCIES[i], 1);
      overlap_tail();
      test_mode_tail();
    end
  endtask

  // CORE PULSES
  // Holds rst_n, which the caller has asserted, for the given cycles and until every burst issued before it
  // has been answered, then releases it.
  task automatic release_core(input int cycles);
    int start;
    start = cycle;
    while (cycle < start + cycles || !memory.drained())
      @(negedge clk);
    clk_control_point();
    rst_n = 1'b1;
    views_at_epoch = sink.views_done + sink.views_aborted;
  endtask

  task automatic core_pulse(input int cycles);
    clk_control_point();
    rst_n = 1'b0;
    release_core(cycles);
  endtask

  task automatic wait_memory_idle();
    int quiet;
    quiet = 0;
    while (quiet < IDLE_CYCLES) begin
      @(negedge clk);
      if (memory.queue_count == 0 && axi_arvalid !== 1'b1 && view_tvalid !== 1'b1)
        quiet++;
      else
        quiet = 0;
    end
  endtask

  // A frame of two beats after the case (see add_frame_beats), whose result it waits for.
  task automatic send_short_frame(input int column);
    int first;
    int index;
    first = beat_total;
    index = first;
    add_frame_beats(index, frame_total - 1, column);
    beat_words[index] = '1;
    source.stop_before = first;
    beat_total = index;
    send_tail_beats(beat_total);
  endtask

  function automatic bit tile_first_burst(logic [31:0] address);
    int buffer;
    buffer = find_buffer(address);
    if (buffer < 0)
      return 0;
    return (int'(address - buffer_base[buffer]) / int'(buffer_stride[buffer])) % 8 == 0;
  endfunction

  // ADDRESS STOP SWEEP
  // rst_n is asserted in the cycle after the handshake of a tile's first address, with seven still to come,
  // at points across that cycle. The monitor above fails any address offered after it.
  task automatic address_stop_sweep();
    int start;
    wait_memory_idle();
    core_pulse(PULSE_CYCLES);
    foreach (STOP_PHASE[i]) begin
      send_short_frame(500 + 29 * i);
      start = cycle;
      do begin
        @(negedge clk);
        #0.5;
      end while (!(axi_arvalid === 1'b1 && axi_arready === 1'b1 && tile_first_burst(axi_araddr))
                 && cycle < start + VIEW_WAIT_LIMIT);
      if (cycle >= start + VIEW_WAIT_LIMIT) begin
        fail("address stop sweep: no tile fill started after the frame's result");
        return;
      end
      @(posedge clk);
      #(STOP_PHASE[i] * clk_period_ns);
      rst_n = 1'b0;
      note($sformatf("rst_n asserted %0.2f ns after the handshake of a tile's first address", $realtime - clk_rise_ns));
      release_core(PULSE_CYCLES);
    end
  endtask

  // COUNT TAILS
  // A frame closed by a beat below the region is followed at once by a frame whose in-region beats arrive
  // during the clear and are held off, and which the line counter closes well after the first warp has
  // ended. Then three frames follow a fourth while its warp waits on a slow memory, so their warps are
  // skipped, and one more frame publishes the three skips once that warp has ended. The counts must survive
  // rst_n alone, and after hresetn alone they must count only what follows it.
  task automatic count_traffic();
    int frame;
    int first;
    int index;
    int target;
    int reads;
    frame = frame_total - 1;
    first = beat_total;
    index = first;
    add_holdoff_beats(index, frame);
    source.stop_before = first;
    beat_total = index;
    stalls_expected = 1;
    target = publishes + 2;
    source.stop_before = beat_total;
    while (publishes < target)
      @(negedge clk);
    if (region_stalls == 0)
      fail("the count tail held no beat off");
    while (!mirror_due_marked)
      @(negedge clk);
    wait_memory_idle();

    // skips
    wait_counter_clear();
    memory.latency = COUNT_LATENCY;
    reads = memory.address_total;
    send_short_frame(800);
    while (memory.address_total == reads)
      @(negedge clk);
    for (int i = 1; i <= SKIPPED_FRAMES; i++) begin
      send_short_frame(800 + 13 * i);
      expected_skips++;
      repeat (100) @(negedge clk);
    end
    memory.latency = int'(case_words[3]);
    wait_memory_idle();
    wait_counter_clear();
    send_short_frame(860);
    wait_memory_idle();
  endtask

  task automatic count_tail(input bit fabric);
    core_pulse(PULSE_CYCLES);
    count_traffic();
    note($sformatf("count tail: HOLDOFF_COUNT and SKIP_COUNT at %0d and %0d before the reset", irq_region_stalls,
                   expected_skips));
    if (fabric) begin
      bus_acquire();
      hclk_control_point();
      hresetn = 1'b0;
      fabric_reset("after the count tail's held beats and skips", landed_frame, FABRIC_RESET_CYCLES);
      bus_release();
      wait_counter_clear();
    end else begin
      note($sformatf("rst_n pulsed alone for %0d cycles after the count tail", PULSE_CYCLES));
      core_pulse(PULSE_CYCLES);
    end
    send_short_frame(900);
  endtask

  // Waits until the line counter is a few rows away from its wrap and from the region's end, where the
  // counter inside may not agree with the mirror on which frame an edge_tuser meets.
  task automatic wait_counter_clear();
    int frame;
    frame = clamp_frame(mirror_frame);
    while (mirror_active && (mirror_row < 2 || (mirror_row + 3 > region_bottom(frame) && mirror_row < region_bottom(frame) + 4)
                             || mirror_row + 3 >= int'(frame_config(frame, REG_FRAME_LINES) & 32'h7FF)))
      @(negedge clk);
  endtask

  // ERROR TAIL
  // Every tile of a warp answers SLVERR, so its view is all BORDER. rst_n alone after that view must keep the
  // error for the next result, which the publish check expects with AXI_ERROR set.
  task automatic error_tail();
    int captures;
    int errors;
    int wrong;
    logic [7:0] border;
    wait_memory_idle();
    core_pulse(PULSE_CYCLES);
    memory.slverr_low = '0;
    memory.slverr_high = '1;
    errors = memory.error_beats;
    captures = sink.captures_done;
    sink.capture_next = 1;
    send_short_frame(700);
    while (sink.captures_done == captures)
      @(negedge clk);
    wait_memory_idle();
    memory.slverr_low = case_words[4];
    memory.slverr_high = case_words[5];
    border = 8'(frame_config(frame_total - 1, REG_BORDER));
    wrong = 0;
    for (int i = 0; i < view_width * view_height; i++)
      if (sink.captured[i] !== border)
        wrong++;
    if (memory.error_beats == errors || wrong > 0)
      fail($sformatf("error tail: %0d error beats, and %0d view pixels differ from BORDER", memory.error_beats - errors,
                     wrong));
    note($sformatf("rst_n pulsed alone for %0d cycles after a view whose every tile failed", PULSE_CYCLES));
    core_pulse(PULSE_CYCLES);
    send_short_frame(710);
  endtask

  // CARRY TAILS
  // Skips and held cycles that no result has carried yet must survive rst_n alone and reach the next result.
  // In the skip tail frame B closes during frame A's warp, so B's warp is skipped once B's own result has
  // landed. rst_n is then pulsed before any later result, either after A's warp or during it, when the pulse
  // lasts until every burst has been answered. In the hold-off tail rst_n is pulsed after some cycles of an
  // in-region beat held off during a clear, and before the closed frame's result lands, either while the
  // beat is still held or once it has been taken.
  // rst_n stays low a cycle longer than release_core waits, so these pulses last 2, 10 and 40 cycles
  localparam int CARRY_PULSE_CYCLES [3] = '{1, 9, 39};
  localparam int CARRY_LATENCIES [3] = '{50, 100, 150};
  localparam int CARRY_HELD_CYCLES = 64;     // held cycles before the pulse while the beat is still held
  localparam int HOLD_END_CYCLES = 20;       // cycles with no held beat that end a hold-off

  task automatic skip_carry_tail(input int pulse, input int latency, input bit during_warp);
    int captures;
    int earlier;
    int start;
    int bursts;
    string when;
    wait_memory_idle();
    core_pulse(PULSE_CYCLES);
    memory.latency = latency;
    captures = sink.captures_done;
    sink.capture_next = 1;
    send_short_frame(820);
    send_short_frame(833);
    if (sink.captures_done != captures)
      fail("skip carry tail: the view of frame A ended before frame B's result, so B's warp was not skipped");
    else
      expected_skips++;
    earlier = publishes;
    when = "during frame A's warp";
    if (during_warp) begin
      while (memory.queue_count == 0 && sink.captures_done == captures)
        @(negedge clk);
      if (memory.queue_count == 0)
        fail("skip carry tail: frame A's warp ended before the pulse meant to come during it");
    end else begin
      start = cycle;
      while (sink.captures_done == captures && cycle < start + VIEW_WAIT_LIMIT)
        @(negedge clk);
      wait_memory_idle();
      when = "after frame A's warp";
    end
    sink.capture_next = 0;
    memory.latency = int'(case_words[3]);
    if (publishes != earlier)
      fail($sformatf("skip carry tail: %0d results landed between frame B's skip and the pulse", publishes - earlier));
    bursts = memory.queue_count;
    core_pulse(pulse);
    note($sformatf("skip carry tail: rst_n pulsed alone for %0.0f cycles %s with %0d bursts outstanding, at %0d cycles of latency, with frame B's skip not yet published",
                   ($realtime - rst_n_fall_ns) / clk_period_ns, when, bursts, latency));
    send_short_frame(846);
    note($sformatf("skip carry tail: SKIP_COUNT reads %0d in the next result, expected %0d", published_skips,
                   expected_skips));
    // The count is taken as read after a failure, so that later results are checked on their own.
    if (published_skips !== 32'(expected_skips)) begin
      fail($sformatf("skip carry tail: SKIP_COUNT reads %0d, expected %0d, so a skip not yet published was lost at rst_n",
                     published_skips, expected_skips));
      expected_skips = int'(published_skips);
    end
  endtask

  task automatic holdoff_carry_tail(input int pulse, input bit after_hold);
    int first;
    int index;
    int earlier;
    int stalls;
    int held;
    int growth;
    int quiet;
    int start;
    logic [31:0] counted;
    string when;
    wait_memory_idle();
    core_pulse(PULSE_CYCLES);
    first = beat_total;
    index = first;
    add_holdoff_beats(index, frame_total - 1);
    beat_total = index;
    stalls_expected = 1;
    stalls = region_stalls;
    counted = published_holdoff;
    earlier = publishes;
    source.stop_before = beat_total;
    start = cycle;
    while (region_stalls < stalls + CARRY_HELD_CYCLES && cycle < start + VIEW_WAIT_LIMIT)
      @(negedge clk);
    when = "while the beat is held";
    if (after_hold) begin
      quiet = 0;
      while (quiet < HOLD_END_CYCLES) begin
        held = region_stalls;
        @(negedge clk);
        quiet = (region_stalls == held) ? quiet + 1 : 0;
      end
      when = "after the hold-off";
    end
    if (region_stalls == stalls || publishes != earlier) begin
      fail($sformatf("hold-off carry tail: %0d cycles held and %0d results landed before the pulse", region_stalls - stalls,
                     publishes - earlier));
      return;
    end

    core_pulse(pulse);
    held = region_stalls - stalls;
    note($sformatf("hold-off carry tail: rst_n pulsed alone for %0.0f cycles %s, after %0d held cycles not yet published",
                   ($realtime - rst_n_fall_ns) / clk_period_ns, when, held));

    // A beat held at the pulse is the new frame's edge_tuser, which starts a frame of its own after the
    // release. Otherwise a frame is sent for the next result.
    while (source.beat_index < beat_total)
      @(negedge clk);
    if (mirror_active) begin
      while (publishes == earlier)
        @(negedge clk);
    end else begin
      send_short_frame(880);
    end
    // A pulse that cuts a hold-off short leaves the block's count two cycles past the stream's, where a
    // whole hold-off leaves it one past, so the margin is twice the bench's.
    growth = int'(published_holdoff - counted);
    note($sformatf("hold-off carry tail: HOLDOFF_COUNT grows by %0d in the next result, expected %0d", growth, held));
    if (growth > held + 2 * HOLDOFF_TOLERANCE || growth + 2 * HOLDOFF_TOLERANCE < held) begin
      fail($sformatf("hold-off carry tail: HOLDOFF_COUNT grows by %0d, expected %0d, so held cycles not yet published were lost at rst_n",
                     growth, held));
      // as in the skip tail, the count is taken as read
      region_stalls -= held - growth;
    end
  endtask

  // ERROR PUBLISH TAILS
  // Every tile of frame A's warp answers SLVERR, and its first error beats are followed, while the warp goes
  // on, by another frame's result or by hresetn alone. The result publishes the errors so far and the fabric
  // reset drops them. The warp's later error beats must set AXI_ERROR again in the next result. Frame B's
  // warp is skipped, since A's is still running.
  localparam int ERROR_LATENCIES [2] = '{60, 120};

  task automatic error_publish_tail(input int latency, input bit fabric);
    int errors;
    int captures;
    int start;
    int mark;
    int first_errors;
    int later_errors;
    int wrong;
    string earlier;
    string later;
    string boundary;
    wait_memory_idle();
    core_pulse(PULSE_CYCLES);
    memory.latency = latency;
    memory.slverr_low = '0;
    memory.slverr_high = '1;
    errors = memory.error_beats;
    captures = sink.captures_done;
    sink.capture_next = 1;
    send_short_frame(720);
    start = cycle;
    while (memory.error_beats == errors && cycle < start + VIEW_WAIT_LIMIT)
      @(negedge clk);

    if (fabric) begin
      earlier = "hresetn";
      later = "its release";
      boundary = "the hresetn release";
      bus_acquire();
      hclk_control_point();
      hresetn = 1'b0;
      first_errors = memory.error_beats - errors;
      fabric_reset($sformatf("after %0d error beats of a warp", first_errors), landed_frame, FABRIC_RESET_CYCLES);
      bus_release();
      mark = memory.error_beats;
    end else begin
      earlier = "frame B's result";
      later = "it";
      boundary = earlier;
      send_short_frame(733);
      first_errors = irq_error_beats - errors;
      mark = irq_error_beats;
    end
    if (sink.captures_done != captures)
      fail($sformatf("error publish tail: the view of frame A ended before %s", earlier));
    else if (!fabric)
      expected_skips++;
    start = cycle;
    while (sink.captures_done == captures && cycle < start + VIEW_WAIT_LIMIT)
      @(negedge clk);
    wait_memory_idle();
    later_errors = memory.error_beats - mark;
    memory.latency = int'(case_words[3]);
    memory.slverr_low = case_words[4];
    memory.slverr_high = case_words[5];
    wrong = 0;
    for (int i = 0; i < view_width * view_height; i++)
      if (sink.captured[i] !== 8'(frame_config(frame_total - 1, REG_BORDER)))
        wrong++;
    note($sformatf("error publish tail: %0d error beats of frame A's warp before %s and %0d after %s, at %0d cycles of latency",
                   first_errors, earlier, later_errors, later, latency));
    if (first_errors == 0 || later_errors == 0 || wrong > 0)
      fail($sformatf("error publish tail: %0d error beats before %s, %0d after %s, and %0d view pixels differ from BORDER",
                     first_errors, earlier, later_errors, later, wrong));

    wait_counter_clear();
    send_short_frame(746);
    note($sformatf("error publish tail: STATUS AXI_ERROR reads %b in the next result, expected 1", published_status[4]));
    if (published_status[4] !== 1'b1)
      fail($sformatf("error publish tail: STATUS AXI_ERROR reads 0 after %0d error beats that came after %s, so later errors of a warp were lost",
                     later_errors, boundary));
  endtask

  // PUBLISH PULSE SWEEP
  // rst_n is pulsed for a nanosecond between two clk edges, around the time a frame's result crosses to the
  // fabric. The result must then land whole or not at all. Each point comes one hclk cycle later in the
  // crossing, and starts just after an hclk edge, so that the core's reset can fall between two hclk edges.
  // The frame is case frame 0 at full rate, closed by a beat past the warp row, so after a core reset it
  // publishes frame 0's results. The points stop a few hclk cycles before the interrupt, because the
  // publish check reads STATUS at once and a result that lands just ahead of a pulse may show CORE_IN_RESET.
  task automatic publish_pulse_sweep();
    real close_ns;
    real delay_ns;
    real wait_ns;
    real lead_ns;
    int earlier;
    int landed;
    logic [31:0] count;
    for (int i = 0; i < CONFIG_REGISTERS; i++)
      if (i != REG_LUMA_BASE && frame_config(0, i) != frame_config(frame_total - 1, i))
        fail($sformatf("publish pulse sweep: case frame 0 and the last case frame differ in register %0d", i));
    wait_memory_idle();
    core_pulse(PULSE_CYCLES);
    earlier = publishes;
    send_frame_zero(close_ns);
    while (publishes == earlier)
      @(negedge clk);
    delay_ns = irq_rise_ns - close_ns;
    check_frame_zero("publish pulse sweep, no pulse");
    wait_memory_idle();
    core_pulse(PULSE_CYCLES);

    landed = 0;
    for (int point = 0; point < SHORT_PULSE_POINTS; point++) begin
      earlier = publishes;
      send_frame_zero(close_ns);
      wait_ns = close_ns + delay_ns - (SHORT_PULSE_LAST + SHORT_PULSE_POINTS - 1 - point) * HCLK_PERIOD_NS
                - $realtime;
      if (wait_ns > 0.0)
        #(wait_ns);
      @(posedge hclk);
      if (clk_rise_ns + clk_period_ns - $realtime < SHORT_PULSE_NS + 2 * SHORT_PULSE_MARGIN_NS)
        @(posedge clk);
      #(SHORT_PULSE_MARGIN_NS);
      rst_n = 1'b0;
      lead_ns = close_ns + delay_ns - $realtime;

      // The monitors may miss so short a pulse, so the bench enters the core reset itself. A result that
      // lands after it belongs to a frame after the case.
      enter_core_reset();
      sink.abandon();
      #(SHORT_PULSE_NS);
      rst_n = 1'b1;
      mirror_frame = frame_total;
      rst_n_high_cycles = 0;
      views_at_epoch = sink.views_done + sink.views_aborted;
      repeat (SHORT_PULSE_SETTLE) @(negedge hclk);

      bus_acquire();
      bus_read(ADDR_FRAME_COUNT, count);
      bus_release();
      if (count !== 32'(publishes_since_fabric_reset & 16'hFFFF))
        fail($sformatf("publish pulse sweep: FRAME_COUNT reads %0d after %0d interrupts", count,
                       publishes_since_fabric_reset));
      if (publishes > earlier + 1)
        fail($sformatf("publish pulse sweep: %0d results published for one frame", publishes - earlier));
      if (publishes > earlier) begin
        landed++;
        check_frame_zero($sformatf("publish pulse sweep, result landed across a pulse %0.2f ns ahead of the unpulsed interrupt",
                                   lead_ns));
      end
      wait_memory_idle();
    end
    note($sformatf("publish pulse sweep: %0d of %0d results landed, the others were withdrawn", landed,
                   SHORT_PULSE_POINTS));
  endtask

  // Sends case frame 0's beats without their gaps, then a beat past the warp row, and returns when that
  // beat has been taken, with the time of the edge that took it.
  task automatic send_frame_zero(output real close_ns);
    int first;
    int index;
    int target;
    first = beat_total;
    index = first;
    for (int i = 0; i < frame_beats(0); i++) begin
      beat_words[index] = {8'hFE, 8'd0, beat_words[first_beat[0] + i][39:0]};
      extra_idle[index] = 0;
      index++;
    end
    add_tail_beat(index, 0, 0, int'((frame_config(0, REG_FRAME_LINES) >> 16) & 32'h7FF) + 4, 9);
    beat_words[index] = '1;
    source.stop_before = first;
    beat_total = index;
    target = source.accepted_total + (index - first);
    source.stop_before = beat_total;
    while (source.accepted_total < target)
      @(negedge clk);
    close_ns = clk_rise_ns;
  endtask

  function automatic void check_frame_zero(string what);
    int mismatches;
    mismatches = 0;
    for (int i = 0; i < RESULT_WORDS; i++) begin
      if (published[i] !== frame_result(0, i)) begin
        if (mismatches == 0)
          fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h", what, ADDR_RESULTS + 12'(4 * i),
                         published[i], frame_result(0, i)));
        mismatches++;
      end
    end
    if (mismatches > 1)
      fail($sformatf("%s: %0d result registers differ from frame 0's", what, mismatches));
  endfunction

  // OVERLAP TAIL
  // hresetn alone for a few hclk cycles during a warp with reads in flight, released as rst_n is asserted.
  // That is rst_n alone for the memory port, which must take every outstanding beat, and the core must warp
  // each frame after its release.
  task automatic overlap_tail();
    wait_memory_idle();
    core_pulse(PULSE_CYCLES);
    memory.latency = OVERLAP_LATENCY;
    send_short_frame(600);
    while (memory.queue_count < OVERLAP_BURSTS)
      @(negedge clk);
    bus_acquire();
    hclk_control_point();
    hresetn = 1'b0;
    core_reset_at_release = 1;
    fabric_reset($sformatf("during a warp with %0d bursts outstanding, released as rst_n is asserted",
                           memory.queue_count), landed_frame, OVERLAP_FABRIC_CYCLES);
    core_reset_at_release = 0;
    bus_release();
    while (rst_n_low_cycles < OVERLAP_CORE_CYCLES)
      @(negedge clk);
    if (!memory.drained())
      fail("bursts issued before the reset overlap are still outstanding at the rst_n release");
    clk_control_point();
    rst_n = 1'b1;
    views_at_epoch = sink.views_done + sink.views_aborted;
    warp_frames("reset overlap", 600);
    memory.latency = int'(case_words[3]);
  endtask

  // JOINT RESET TAIL
  // rst_n and hresetn asserted together during a warp with reads in flight. With the memory path left
  // running, it answers those reads after the port has cleared its count. hresetn is released first and rst_n
  // once the last late beat has come, so the port must drop every late beat and still warp each later frame.
  // With the memory path reset too, those reads are never answered, so the port must not wait for them.
  task automatic joint_reset_tail(input bit memory_running);
    int captures;
    int index;
    int late;
    int start;
    wait_memory_idle();
    core_pulse(PULSE_CYCLES);
    memory.latency = OVERLAP_LATENCY;

    // The bus is held from before the frame, so that its interrupt cannot delay the resets past the first
    // late beat. The reset withdraws the frame's result.
    bus_acquire();
    index = beat_total;
    add_frame_beats(index, frame_total - 1, 650);
    beat_words[index] = '1;
    beat_total = index;
    source.stop_before = beat_total;
    start = cycle;
    while (memory.queue_count < OVERLAP_BURSTS && cycle < start + VIEW_WAIT_LIMIT)
      @(negedge clk);
    if (memory.queue_count < OVERLAP_BURSTS) begin
      fail($sformatf("joint reset tail: %0d bursts outstanding, the warp did not start", memory.queue_count));
      bus_release();
      memory.latency = int'(case_words[3]);
      return;
    end
    late = memory.stale_beats;
    memory.keep_through_reset = memory_running;
    hclk_control_point();
    rst_n = 1'b0;
    hresetn = 1'b0;
    fabric_reset($sformatf("with rst_n during a warp with %0d bursts outstanding", memory.queue_count), landed_frame,
                 FABRIC_RESET_CYCLES);
    bus_release();
    release_core(PULSE_CYCLES);
    late = memory.stale_beats - late;
    note($sformatf("rst_n released after %0d late beats of reads issued before the joint reset", late));
    if (memory_running && late == 0)
      fail("joint reset tail: no read issued before the reset was answered after it");

    // A commit just after the release would meet the core's own fetch of its configuration
    repeat (COMMIT_WAIT_LIMIT) @(negedge hclk);
    bus_acquire();
    commit_config(landed_frame, 0, 0);
    bus_release();
    captures = sink.captures_done;
    warp_frames("joint reset", 650);
    note($sformatf("joint reset tail: %0d of %0d frames warped after the reset", sink.captures_done - captures,
                   OVERLAP_FRAMES));
    memory.keep_through_reset = 0;
    memory.latency = int'(case_words[3]);
  endtask

  // TEST MODE TAIL
  // With test_mode high the resets come straight from the pins, and with both pins high the block warps as
  // before. test_mode is static in use, so the run ends in it.
  task automatic test_mode_tail();
    wait_memory_idle();
    clk_control_point();
    test_mode = 1'b1;
    warp_frames("switch to test mode", 700);
  endtask

  // Frames after a reset, each of whose views must be the warp of its published homography
  task automatic warp_frames(input string what, input int column);
    int captures;
    int reads;
    int start;
    for (int i = 0; i < OVERLAP_FRAMES; i++) begin
      reads = memory.address_total;
      captures = sink.captures_done;
      sink.capture_next = 1;
      send_short_frame(column + 17 * i);
      start = cycle;
      while (sink.captures_done == captures && cycle < start + VIEW_WAIT_LIMIT)
        @(negedge clk);
      if (sink.captures_done == captures) begin
        fail($sformatf("no view of frame %0d after the %s, %0d read addresses since its result", i, what,
                       memory.address_total - reads));
        break;
      end
      if (memory.address_total == reads)
        fail($sformatf("frame %0d after the %s was warped with no read address", i, what));
      void'(check_kept_view(frame_total - 1, $sformatf("frame %0d after the %s", i, what)));
    end
  endtask

  // The hold-off tail after the case. It starts in the sky rows of a frame that the line counter opened,
  // votes that frame and closes it with a beat below the region, and at once starts a new frame whose
  // in-region beats arrive during the clear, so they must be held off and counted.
  task automatic holdoff_tail();
    int frame;
    int top;
    int index;
    int target;
    frame = frame_total - 1;
    top = region_top(frame);
    index = beat_total;
    add_holdoff_beats(index, frame);
    source.stop_before = beat_total;
    beat_total = index;
    // Wait a line past the counter's wrap. The counter inside trails this mirror by a cycle or two, and an
    // edge_tuser that reaches it before its wrap would start a frame that the wrap then closes at once.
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
    held_frame_again(frame);
  endtask

  // The held frame is sent again once its clear has ended, so that none of its beats is held. Its peaks and
  // vanishing point depend only on its votes, so they must read as they did with the beats held off.
  task automatic held_frame_again(input int frame);
    logic [31:0] held [3];
    int index;
    int stalls;
    int target;
    for (int i = 0; i < 3; i++)
      held[i] = published[4 + i];
    index = beat_total;
    add_held_frame_beats(index, frame);
    beat_words[index] = '1;
    stalls = region_stalls;
    target = publishes + 1;
    source.stop_before = index;
    beat_total = index;
    while (publishes < target)
      @(negedge clk);
    note($sformatf("held frame sent again: VANISH, PEAK_LEFT, PEAK_RIGHT 0x%08h 0x%08h 0x%08h held, 0x%08h 0x%08h 0x%08h unheld",
                   held[0], held[1], held[2], published[4], published[5], published[6]));
    if (region_stalls != stalls)
      fail($sformatf("the held frame sent again was held off for %0d cycles", region_stalls - stalls));
    if (held[1][15:0] == 16'd0)
      fail("the held frame's beats gave the left band no vote");
    for (int i = 0; i < 3; i++)
      if (published[4 + i] !== held[i])
        fail($sformatf("register 0x%03h of the held frame reads 0x%08h, and 0x%08h when sent again unheld",
                       ADDR_RESULTS + 12'(4 * (4 + i)), held[i], published[4 + i]));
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

  // The late-start tail. The counter's wrap opens a frame that gets no beat, and that frame closes at the
  // region's end and is warped. An edge_tuser that comes after that close and before the next wrap starts a
  // camera frame of its own. Its one beat votes once (code base_left), so the frame must publish the left
  // peak that the specification gives, and its view must be the warp of the homography that it publishes.
  task automatic late_start_tail();
    int frame;
    int first;
    int index;
    int row;
    int column;
    int code;
    int lines;
    int warp_row;
    int expected_bin;
    int captures;
    int publish_target;
    logic [31:0] center;
    logic [31:0] expected_peak;
    frame = frame_total - 1;
    center = frame_config(frame, REG_CAM_CENTER);
    lines = int'(frame_config(frame, REG_FRAME_LINES) & 32'h7FF);
    warp_row = int'((frame_config(frame, REG_FRAME_LINES) >> 16) & 32'h7FF);
    row = region_top(frame) + 2;
    column = int'(center & 32'h7FF) - 60;
    code = int'((frame_config(frame, REG_BANDS) >> 16) & 32'h3F);
    expected_bin = vote_bin(frame_config(frame, REG_RHO), center, row, column, code, 0);
    if (expected_bin < 0)
      fail("the late-start tail's beat does not vote");
    first = beat_total;
    index = first;
    add_tail_beat(index, 0, 1, row, column, code - 2);
    beat_words[index] = '1;
    source.stop_before = first;
    beat_total = index;

    // The wrap-opened frame must be past its warp with the view out and the memory idle, so that the
    // camera frame's warp is neither skipped nor mistaken for the earlier one.
    publish_target = publishes + 1;
    while (!(mirror_by_counter && mirror_beats == 0 && !mirror_open && publishes >= publish_target
             && mirror_row >= warp_row + LATE_START_VIEW_LINES && mirror_row + LATE_START_MARGIN_LINES < lines
             && memory.queue_count == 0 && view_tvalid !== 1'b1))
      @(negedge clk);
    captures = sink.captures_done;
    sink.capture_next = 1;
    note($sformatf("late-start tail sent at row %0d of a closed frame of the line counter", mirror_row));

    send_tail_beats(beat_total);
    expected_peak = {2'b00, 6'(expected_bin), 2'b00, 6'(code), 16'd9};
    if (published[5] !== expected_peak || published[6][15:0] !== 16'd0)
      fail($sformatf("late-start tail: PEAK_LEFT 0x%08h and right count %0d, expected 0x%08h and 0 from the frame that edge_tuser starts",
                     published[5], published[6][15:0], expected_peak));
    while (sink.captures_done == captures)
      @(negedge clk);
    void'(check_kept_view(frame, "late-start tail"));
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
    int waits;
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

    if (check_kept_view(frame, "warp tail") == 0)
      fail("no pixel of the warp tail has a W below 2^8 inside the frame");
  endtask

  // Compares the view that the sink kept with the warp of the specification under the last published
  // homography and the luma buffer of a frame's configuration. Returns the pixels inside the frame whose W is
  // below 2^8.
  function automatic int check_kept_view(int frame, string what);
    int pixels;
    int near_pixels;
    int mismatches;
    int tag;
    bit outside;
    logic [31:0] base;
    logic [31:0] stride;
    logic [7:0] border;
    logic [7:0] expected;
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
          fail($sformatf("view of the %s pixel (%0d, %0d) is %0d, expected %0d", what, i % view_width,
                         i / view_width, sink.captured[i], expected));
        else
          failures++;
        mismatches++;
      end
    end
    return near_pixels;
  endfunction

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
    // The frames that the line counter opens from here on warp at the case's latency, so none is skipped.
    memory.latency = int'(case_words[3]);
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

  // A frame voted and closed below the region, then a new frame whose in-region beats arrive during the
  // clear, so that they are held off
  function automatic void add_holdoff_beats(inout int index, input int frame);
    holdoff_episodes++;
    add_tail_beat(index, 0, 1, region_top(frame), 7);
    for (int i = 0; i < 64; i++)
      add_tail_beat(index, 0, 0, region_top(frame) + i / 32, 100 + 13 * i);
    add_tail_beat(index, 0, 0, region_bottom(frame) + 1, 5);
    add_held_frame_beats(index, frame);
    beat_words[index] = '1;
  endfunction

  // Every held beat votes at one pixel, left of the principal point and at a code inside the left band, so
  // that a beat lost or changed in the skid buffer moves the left peak's count
  function automatic void add_held_frame_beats(inout int index, input int frame);
    logic [31:0] center;
    int row;
    int column;
    int code;
    center = frame_config(frame, REG_CAM_CENTER);
    row = region_top(frame);
    code = int'((frame_config(frame, REG_BANDS) >> 16) & 32'h3F) + 6;
    column = int'(center & 32'h7FF) - 8;
    while (column > 8 && vote_bin(frame_config(frame, REG_RHO), center, row, column, code, 0) < 0)
      column -= 8;
    add_tail_beat(index, 0, 1, row, 11);
    for (int i = 0; i < 400; i++)
      add_tail_beat(index, 0, 0, row, column, code);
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
    if (edge_tready !== 1'b0 || axi_arvalid !== 1'b0 || view_tvalid !== 1'b0 || irq !== 1'b0 || ahb_hreadyout !== 1'b1)
      fail($sformatf("outputs in reset with the clocks stopped: edge_tready %b, axi_arvalid %b, view_tvalid %b, irq %b, ahb_hreadyout %b",
                     edge_tready, axi_arvalid, view_tvalid, irq, ahb_hreadyout));
    memory.port_defined = 1;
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
    if (edge_tready !== 1'b0 || axi_arvalid !== 1'b0 || view_tvalid !== 1'b0 || irq !== 1'b0 || ahb_hreadyout !== 1'b1)
      fail($sformatf("outputs in reset: edge_tready %b, axi_arvalid %b, view_tvalid %b, irq %b, ahb_hreadyout %b",
                     edge_tready, axi_arvalid, view_tvalid, irq, ahb_hreadyout));
    memory.port_defined = 1;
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
    if (test_name == "reset_core" || test_name == "reset_fabric")
      watchdog_cycles += RESET_TAIL_CYCLES;
    if (test_name == "reset_core")
      watchdog_cycles *= 3;
    if (test_name == "frames")
      watchdog_cycles += int'(TAIL_FRAMES * frame_period);
    watchdog_end_ns = $realtime + real'(watchdog_cycles) * clk_period_ns;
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

  // EARLY CLOSE
  // The pairs of close_before_warp. Frame A's close makes its warp due, and frame B, with another view size,
  // closes before A's warp starts, so B waits for A's sequence or is taken on the cycle that A's warp starts.
  // Neither may change A's view. The first pairs close B a fixed delay after A. The warp start itself is not
  // seen at the ports. It follows the publish of A's result, so each later pair closes B one cycle later,
  // over a window about A's interrupt as the last of the first pairs saw it. B's warp then follows A's, or it
  // is skipped, which the next result counts.
  task automatic early_close_pairs();
    int publish_delay;
    int fixed_pairs;
    fixed_pairs = $size(EARLY_CLOSE_DELAYS);
    publish_delay = 0;
    for (int pair = 0; 2 * pair + 1 < frame_total; pair++) begin
      int first;
      int second;
      int delay;
      int close;
      int quiet;
      bit done;
      first = 2 * pair;
      second = first + 1;
      delay = (pair < fixed_pairs) ? EARLY_CLOSE_DELAYS[pair]
                                   : publish_delay + EARLY_CLOSE_WINDOW_START + pair - fixed_pairs;
      memory.latency = EARLY_CLOSE_LATENCIES[pair % $size(EARLY_CLOSE_LATENCIES)];
      held_from = first_beat[first] + 1;
      update_stop();

      // A's close is taken at the same phase of hclk in every pair, so that its result crosses to the fabric
      // in the same number of cycles and its warp starts on the same cycle after the close.
      wait_accepted(first_beat[first]);
      clk_control_point();
      for (int i = 0; i < 64 && !in_close_phase($realtime - 0.5 + clk_period_ns); i++)
        clk_control_point();
      held_from = first_beat[second] + 1;
      update_stop();
      wait_accepted(first_beat[first] + 1);
      close = cycle;
      first_irq_cycle = -1;

      // B's close is offered on the falling edge before the rising edge that must take it
      while (cycle + 1 < close + delay || source.beat_index <= first_beat[second])
        clk_control_point();
      held_from = MAX_BEATS;
      if (second + 1 < frame_total)
        held_from = first_beat[second + 1];
      update_stop();
      wait_accepted(first_beat[second] + 1);
      note($sformatf("frame %0d closed %0d cycles after frame %0d, at %0d cycles of memory latency", second,
                     cycle - close, first, memory.latency));
      if (cycle - close != delay)
        fail($sformatf("frame %0d closed %0d cycles after frame %0d, not %0d", second, cycle - close, first, delay));

      wait_early_view(first, close, done);
      if (!done)
        return;
      if (pair == fixed_pairs - 1)
        publish_delay = first_irq_cycle - close;
      while (result_outcome[second] == EXPECTED && cycle < close + EARLY_CLOSE_LIMIT)
        @(negedge clk);
      if (result_outcome[second] == EXPECTED)
        return;

      // B's view, or its warp skipped
      quiet = 0;
      while (view_outcome[second] == EXPECTED && sink.current_frame != second && quiet < QUIET_CYCLES) begin
        @(negedge clk);
        quiet = (memory.queue_count != 0 || view_tvalid === 1'b1) ? 0 : quiet + 1;
      end
      if (sink.current_frame == second || view_outcome[second] != EXPECTED) begin
        wait_early_view(second, close, done);
        if (!done)
          return;
      end else begin
        note($sformatf("warp of frame %0d skipped", second));
        view_outcome[second] = LOST;
        sink.search_from = second + 1;
        expected_skips++;
      end
    end
    held_from = MAX_BEATS;
    update_stop();
    wait_case_done();
  endtask

  // At the rated clk period the edges step through the hclk phase by 0.55 ns every two cycles, so one of the
  // next 56 edges falls in the window.
  function automatic bit in_close_phase(real edge_ns);
    real phase;
    phase = edge_ns - hclk_rise_ns;
    while (phase >= HCLK_PERIOD_NS)
      phase -= HCLK_PERIOD_NS;
    return phase >= EARLY_CLOSE_PHASE_NS && phase < EARLY_CLOSE_PHASE_NS + 0.6;
  endfunction

  task automatic wait_accepted(input int beat);
    while (source.beat_index <= beat) begin
      @(negedge clk);
      #0.5;
    end
  endtask

  // A frame's view must be out EARLY_CLOSE_LIMIT cycles after the given close.
  task automatic wait_early_view(input int frame, input int close, output bit done);
    while (view_outcome[frame] == EXPECTED && cycle < close + EARLY_CLOSE_LIMIT)
      @(negedge clk);
    done = view_outcome[frame] != EXPECTED;
    if (!done)
      fail($sformatf("view of frame %0d stops after %0d of %0d pixels", frame,
                     (sink.current_frame == frame) ? sink.pixel_index : 0,
                     frame_view_width[frame] * frame_view_height[frame]));
  endtask

  // PENDING TAIL
  // Follows close_before_warp in the commit run. Frames A and B each have a beat in the sky rows and one on
  // the warp row, and B closes while A's results are being made, so it waits as the pending frame. A commit
  // of another luma base, border and view size then lands, and frame C starts while B still waits. B's view
  // must be the warp of its own configuration, read from its own luma buffer, and C's view that of C's. C
  // closes only once B's view is out. Each triple runs at another memory latency and closes B at another
  // delay after A.
  localparam int PENDING_LATENCIES [3] = '{2, 16, 30};
  localparam int PENDING_DELAYS [3] = '{3, 60, 150};   // cycles from A's close to B's
  localparam int PENDING_LEAD = 20;                    // cycles by which C's start must come before A's interrupt
  localparam logic [31:0] PENDING_BORDER [2] = '{32'h58, 32'h7B};
  localparam logic [31:0] PENDING_VIEW_SIZE [2] = '{32'h0008_0013, 32'h0006_001B};
  localparam logic [31:0] PENDING_GROUND_X0 = 32'h0003_1AB4;  // -58700, so that each view crosses the frame's left edge

  int pending_publish_base = 0;
  logic [31:0] pending_matrix [3][9];   // homography published by A, B and C

  task automatic pending_tail();
    logic [31:0] own [CONFIG_REGISTERS];
    logic [31:0] next [CONFIG_REGISTERS];
    int frame;
    frame = frame_total - 1;
    for (int i = 0; i < CONFIG_REGISTERS; i++) begin
      own[i] = frame_config(frame, i);
      next[i] = frame_config(frame, i);
    end
    own[REG_GROUND_X0] = PENDING_GROUND_X0;
    next[REG_GROUND_X0] = PENDING_GROUND_X0;
    own[REG_BORDER] = PENDING_BORDER[0];
    own[REG_VIEW_SIZE] = PENDING_VIEW_SIZE[0];
    next[REG_BORDER] = PENDING_BORDER[1];
    next[REG_VIEW_SIZE] = PENDING_VIEW_SIZE[1];
    next[REG_LUMA_BASE] = frame_config(frame - 1, REG_LUMA_BASE);
    if (find_buffer(own[REG_LUMA_BASE]) < 0 || find_buffer(next[REG_LUMA_BASE]) < 0
        || find_buffer(own[REG_LUMA_BASE]) == find_buffer(next[REG_LUMA_BASE])) begin
      fail("the pending tail finds no two luma buffers in the case");
      return;
    end
    wait_memory_idle();
    foreach (PENDING_LATENCIES[i])
      pending_triple(own, next, PENDING_LATENCIES[i], PENDING_DELAYS[i]);
    memory.latency = int'(case_words[3]);
    sink.capture_width = 0;
    sink.capture_height = 0;
  endtask

  task automatic pending_triple(input logic [31:0] own [CONFIG_REGISTERS], input logic [31:0] next [CONFIG_REGISTERS],
                                input int latency, input int delay);
    int first;
    int index;
    int sky;
    int close_row;
    int close;
    int closed_b;
    int start;
    int starts;
    int captures;
    int limit;
    bit pending;
    string state;
    string what;
    int reads [MAX_BUFFERS];
    int reads_a [MAX_BUFFERS];
    int reads_b [MAX_BUFFERS];
    what = $sformatf("pending tail at %0d cycles of latency", latency);
    sky = region_top(frame_total - 1) / 2;
    close_row = int'((own[REG_FRAME_LINES] >> 16) & 32'h7FF);
    first = beat_total;
    index = first;
    for (int f = 0; f < 3; f++) begin
      add_tail_beat(index, 0, 1, sky, 200 + 8 * f);
      add_tail_beat(index, 0, 0, close_row, 300 + 8 * f);
    end
    beat_words[index] = '1;
    source.stop_before = first;
    beat_total = index;
    commit_values(own, {what, ": commit of frames A and B"});
    memory.latency = latency;
    pending_publish_base = publishes;
    starts = sink.view_starts;
    set_capture(own);

    // A, then B's close a fixed delay after A's
    source.stop_before = first + 3;
    wait_accepted(first + 1);
    close = cycle;
    first_irq_cycle = -1;
    reads = memory.buffer_reads;
    while (cycle + 1 < close + delay || source.beat_index <= first + 2)
      clk_control_point();
    source.stop_before = first + 4;
    wait_accepted(first + 3);
    closed_b = cycle - close;

    // C's configuration lands, and C starts while B waits
    commit_values(next, {what, ": commit of frame C"});
    source.stop_before = first + 5;
    wait_accepted(first + 4);
    start = cycle;
    pending = first_irq_cycle < 0 && publishes == pending_publish_base && sink.view_starts == starts;

    // A's view
    captures = sink.captures_done;
    limit = cycle + VIEW_WAIT_LIMIT;
    while (sink.captures_done == captures && cycle < limit) begin
      @(negedge clk);
      pending_record();
    end
    reads_a = memory.buffer_reads;
    set_capture(own);
    pending = pending && first_irq_cycle >= start + PENDING_LEAD;
    state = pending ? "pending" : "no longer pending";
    note($sformatf("%s: frame B closed %0d cycles after frame A, and frame C started %0d cycles after A's close and %0d cycles before A's interrupt, with B %s",
                   what, closed_b, start - close, first_irq_cycle - start, state));
    if (!pending)
      fail($sformatf("%s: frame C started %0d cycles before frame A's interrupt, with %0d results and %0d views since A's close, so frame B was no longer pending",
                     what, first_irq_cycle - start, publishes - pending_publish_base, sink.view_starts - starts));
    if (sink.captures_done == captures) begin
      fail($sformatf("%s: no view of frame A", what));
      return;
    end
    pending_check(what, "frame A", 0, own, next, "frame C", reads, reads_a);

    // B's view, then C's close
    starts = sink.view_starts;
    captures = sink.captures_done;
    pending_quiet(starts);
    reads_b = memory.buffer_reads;
    if (sink.view_starts == starts) begin
      fail($sformatf("%s: no view of the pending frame B", what));
      return;
    end
    if (sink.captures_done == captures)
      fail($sformatf("%s: the view of the pending frame B ended after %0d of %0d pixels, in lines of %0d", what,
                     sink.view_pixels, pending_width(own) * pending_height(own), sink.view_columns));
    else
      pending_check(what, "the pending frame B", 1, own, next, "frame C", reads_a, reads_b);
    sink.capturing = 0;
    set_capture(next);
    starts = sink.view_starts;
    captures = sink.captures_done;
    source.stop_before = beat_total;
    pending_quiet(starts);
    reads = memory.buffer_reads;
    if (sink.view_starts == starts || sink.captures_done == captures) begin
      fail($sformatf("%s: no whole view of frame C (%0d pixels)", what, sink.view_pixels));
      return;
    end
    pending_check(what, "frame C", 2, next, own, "frame B", reads_b, reads);
  endtask

  // Writes the registers of a configuration that differ from the live copy and commits it. The write behind
  // the commit waits for the handshake, so the configuration has landed when this returns.
  task automatic commit_values(input logic [31:0] values [CONFIG_REGISTERS], input string what);
    int waits;
    bus_acquire();
    for (int i = 0; i < CONFIG_REGISTERS; i++) begin
      if (live_config[i] != values[i]) begin
        bus_write(ADDR_CONFIG + 12'(4 * i), values[i], waits);
        live_config[i] = values[i];
      end
    end
    bus_write(ADDR_CTRL, CTRL_IRQ_ENABLE | CTRL_COMMIT, waits);
    bus_write(ADDR_CONFIG + 12'(4 * REG_BORDER), values[REG_BORDER], waits);
    expect_read(ADDR_CTRL, '1, CTRL_IRQ_ENABLE, what);
    bus_release();
  endtask

  function automatic int pending_width(logic [31:0] values [CONFIG_REGISTERS]);
    return int'(values[REG_VIEW_SIZE] & 32'h3FF);
  endfunction

  function automatic int pending_height(logic [31:0] values [CONFIG_REGISTERS]);
    return int'((values[REG_VIEW_SIZE] >> 16) & 32'h1FF);
  endfunction

  function automatic void set_capture(logic [31:0] values [CONFIG_REGISTERS]);
    sink.capture_width = pending_width(values);
    sink.capture_height = pending_height(values);
    sink.capture_next = 1;
  endfunction

  // Keeps the homography of each result since A's close
  function automatic void pending_record();
    int order;
    order = publishes - pending_publish_base - 1;
    if (order >= 0 && order < 3)
      for (int i = 0; i < 9; i++)
        pending_matrix[order][i] = published[8 + i];
  endfunction

  // Waits for a view to start and then for the memory and the view to stay idle
  task automatic pending_quiet(input int starts);
    int quiet;
    int limit;
    quiet = 0;
    limit = cycle + VIEW_WAIT_LIMIT;
    while (!(sink.view_starts > starts && quiet >= IDLE_CYCLES) && cycle < limit) begin
      @(negedge clk);
      pending_record();
      quiet = (memory.queue_count == 0 && axi_arvalid !== 1'b1 && view_tvalid !== 1'b1) ? quiet + 1 : 0;
    end
  endtask

  // Pixels of the kept view, among its first count, that differ from the warp of the specification under the
  // homography that a frame of the tail published, with the luma buffer, border and view width of a
  // configuration. The warp reads the published homography, so the frame's own is put in its place.
  function automatic int pending_mismatches(int order, logic [31:0] values [CONFIG_REGISTERS], int count,
                                            output int border_pixels);
    logic [31:0] latest [9];
    logic [31:0] base;
    logic [7:0] expected;
    int width;
    int tag;
    int mismatches;
    bit outside;
    width = pending_width(values);
    base = values[REG_LUMA_BASE] & 32'hFFFF_FFE0;
    tag = buffer_tag[find_buffer(base)];
    for (int i = 0; i < 9; i++) begin
      latest[i] = published[8 + i];
      published[8 + i] = pending_matrix[order][i];
    end
    mismatches = 0;
    border_pixels = 0;
    for (int i = 0; i < count; i++) begin
      expected = warp_pixel(i % width, i / width, base, values[REG_LUMA_STRIDE] & 32'h0000_FFE0,
                            8'(values[REG_BORDER]), tag, outside);
      if (outside)
        border_pixels++;
      if (sink.captured[i] !== expected)
        mismatches++;
    end
    for (int i = 0; i < 9; i++)
      published[8 + i] = latest[i];
    return mismatches;
  endfunction

  // Judges a frame's kept view and measured view size against its own configuration, and its reads between
  // two counts of bursts by buffer. The other frame's configuration shows which fields the warp took instead.
  function automatic void pending_check(string what, string name, int order, logic [31:0] values [CONFIG_REGISTERS],
                                        logic [31:0] other [CONFIG_REGISTERS], string other_name,
                                        int reads_before [MAX_BUFFERS], int reads_after [MAX_BUFFERS]);
    logic [31:0] base;
    logic [31:0] other_base;
    int width;
    int height;
    int count;
    int other_count;
    int columns;
    int pixels;
    int buffer;
    int other_buffer;
    int own_reads;
    int other_reads;
    int foreign_reads;
    int mismatches;
    int other_mismatches;
    int border_pixels;
    int other_border_pixels;
    width = pending_width(values);
    height = pending_height(values);
    count = width * height;
    other_count = pending_width(other) * pending_height(other);
    if (other_count > count)
      other_count = count;
    columns = sink.view_columns;
    pixels = sink.view_pixels;
    base = values[REG_LUMA_BASE] & 32'hFFFF_FFE0;
    other_base = other[REG_LUMA_BASE] & 32'hFFFF_FFE0;
    buffer = find_buffer(base);
    other_buffer = find_buffer(other_base);
    own_reads = 0;
    other_reads = 0;
    foreign_reads = 0;
    for (int i = 0; i < buffer_total; i++) begin
      if (i == buffer)
        own_reads += reads_after[i] - reads_before[i];
      else if (i == other_buffer)
        other_reads += reads_after[i] - reads_before[i];
      else
        foreign_reads += reads_after[i] - reads_before[i];
    end
    if (publishes - pending_publish_base <= order)
      fail($sformatf("%s: %s is warped with %0d results since frame A's close", what, name,
                     publishes - pending_publish_base));
    mismatches = pending_mismatches(order, values, count, border_pixels);
    other_mismatches = pending_mismatches(order, other, other_count, other_border_pixels);

    note($sformatf("%s: %s gave a %0d x %0d view, %0d of %0d pixels off its own warp (%0d on the border) and %0d of %0d off the warp of %s's configuration, with %0d bursts from its own luma buffer, %0d from %s's and %0d from others",
                   what, name, columns, (columns > 0) ? pixels / columns : 0, mismatches, count, border_pixels,
                   other_mismatches, other_count, other_name, own_reads, other_reads, other_name, foreign_reads));
    if (columns != width || pixels != count || sink.kept_tlast_errors > 0)
      fail($sformatf("%s: %s was warped as a view of %0d pixels in lines of %0d (%0d misplaced view_tlast), its own VIEW_SIZE gives %0d x %0d and %s's %0d x %0d",
                     what, name, pixels, columns, sink.kept_tlast_errors, width, height, other_name,
                     pending_width(other), pending_height(other)));
    if (own_reads == 0 || other_reads > 0 || foreign_reads > 0)
      fail($sformatf("%s: the warp of %s read %0d bursts from %s's luma buffer at 0x%08h, %0d from other buffers and %0d from its own LUMA_BASE 0x%08h",
                     what, name, other_reads, other_name, other_base, foreign_reads, own_reads, base));
    if (mismatches > 0)
      fail($sformatf("%s: the view of %s differs from the warp of its own LUMA_BASE 0x%08h and BORDER 0x%02h in %0d of %0d pixels, and from that of %s's configuration in %0d of %0d",
                     what, name, base, values[REG_BORDER], mismatches, count, other_name, other_mismatches,
                     other_count));
  endfunction

  // NEXT CASE
  // The run goes on from a reset of both domains, taken once the memory and the view have been idle for a
  // while, and plays another case from power-up.
  task automatic play_next_case(input string name);
    int quiet;
    logic [31:0] status;
    quiet = 0;
    while (quiet < QUIET_CYCLES) begin
      @(negedge clk);
      quiet = (memory.queue_count != 0 || view_tvalid === 1'b1) ? 0 : quiet + 1;
    end
    started = 0;
    bus_acquire();
    clk_control_point();
    rst_n = 1'b0;
    source.hold = 1;
    enter_core_reset();
    status = '0;
    for (int i = 0; i < 16 && (status & STATUS_CORE_IN_RESET) == 0; i++)
      bus_read(ADDR_STATUS, status);
    if ((status & STATUS_CORE_IN_RESET) == 0)
      fail("STATUS CORE_IN_RESET stays clear while rst_n is asserted");
    hclk_control_point();
    hresetn = 1'b0;
    bus_release();

    // load the case while both domains are in reset
    case_directory = {"tests/cases/", name};
    note($sformatf("both resets asserted, case %s next", case_directory));
    buffer_total = 0;
    if (!load_case())
      finish_run();
    configure_run();
    // The line counter of a case with a long line period never ends a frame, so its frames give no bound.
    if (watchdog_cycles > NEXT_CASE_CYCLES)
      watchdog_end_ns = $realtime + real'(NEXT_CASE_CYCLES) * clk_period_ns;
    views_at_epoch = sink.views_done + sink.views_aborted;
    publishes_since_fabric_reset = 0;
    stalls_expected = 0;
    voting_followed = 0;
    voting_paced = 0;
    lane_backlog_peak = 0;
    memory.error_beats = 0;
    irq_error_beats = 0;
    previous_irq_error_beats = 0;
    for (int i = 0; i < RESULT_WORDS; i++)
      published[i] = '0;
    published_status = '0;
    published_holdoff = '0;
    published_skips = '0;

    power_up();
    bring_up();
    begin_pass();
    started = 1;
    source.hold = 0;
    if (name == "close_before_warp")
      early_close_pairs();
    else
      wait_case_done();
    repeat (DRAIN_CYCLES) @(negedge clk);
    final_checks();
    if (name == "close_before_warp" && all_done())
      pending_tail();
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
    // The tails build on a completed case, and they run after a failed check elsewhere so that each still
    // reports its own outcome.
    if (test_name == "frames" && all_done()) begin
      final_checks();
      holdoff_tail();
      realign_tail();
      late_start_tail();
      warp_tail();
      skip_tail();
    end else begin
      repeat (DRAIN_CYCLES) @(negedge clk);
      if (test_name == "reset_fabric")
        short_fabric_resets();
      final_checks();
      reset_tails();
    end
    if (next_case_of(test_name) != "" && failures < FAILURE_PRINT_LIMIT)
      play_next_case(next_case_of(test_name));
    finish_run();
  end

  // WATCHDOG
  initial begin : watchdog
    wait (watchdog_cycles > 0);
    while ($realtime + 1.0 < watchdog_end_ns)
      #(watchdog_end_ns - $realtime);
    fail($sformatf("watchdog after %0d cycles: %0d of %0d beats accepted, %0d publishes, %0d views", cycle,
                   source.accepted_total, beat_total, publishes, sink.views_done));
    for (int f = 0; f < frame_total; f++)
      $display("  frame %0d: result %s, view %s", f, result_outcome[f].name(), view_outcome[f].name());
    finish_run();
  end

endmodule
