// AHB-Lite register slave with the fabric side of the configuration and result crossings.
module ipm_ahb_regs
  import ipm_pkg::*;
(
  input  logic            hclk,
  input  logic            rst_n,
  input  logic            hresetn,        // the pin, ahead of its synchronizer
  input  logic            scan_en,

  // AHB-LITE
  input  logic            ahb_hsel,
  input  logic [11:0]     ahb_haddr,
  input  logic [1:0]      ahb_htrans,
  input  logic            ahb_hwrite,
  input  logic [31:0]     ahb_hwdata,
  input  logic            ahb_hready,
  output logic            ahb_hreadyout,
  output logic [31:0]     ahb_hrdata,
  output logic            ahb_hresp,
  output logic            irq,

  // CONFIGURATION CROSSING
  input  logic            core_rst_n,
  output logic            cfg_req,
  output ipm_cfg_t        cfg_committed,
  input  logic            cfg_ack,
  input  logic            cfg_need,

  // RESULT CROSSING
  input  logic            res_req,
  input  ipm_res_t        res,
  output logic            res_ack
);

  localparam logic [23:0] DEVICE_CODE = 24'h4950_4d;
  localparam logic [1:0] VERIFY_CYCLES = 2'd3;
  localparam int CONFIG_WORDS = 21;

  // WORD ADDRESSES
  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_CTRL = 10'h001;
  localparam logic [9:0] ADDR_STATUS = 10'h002;
  localparam logic [9:0] ADDR_FRAME_COUNT = 10'h003;
  localparam logic [9:0] ADDR_HOLDOFF_COUNT = 10'h004;
  localparam logic [9:0] ADDR_SKIP_COUNT = 10'h005;
  localparam logic [9:0] ADDR_CAM_CENTER = 10'h008;
  localparam logic [9:0] ADDR_BORDER = 10'h01c;
  localparam logic [9:0] ADDR_PITCH = 10'h040;
  localparam logic [9:0] ADDR_ROLL = 10'h041;
  localparam logic [9:0] ADDR_PITCH_RATE = 10'h042;
  localparam logic [9:0] ADDR_ROLL_RATE = 10'h043;
  localparam logic [9:0] ADDR_VANISH = 10'h044;
  localparam logic [9:0] ADDR_PEAK_LEFT = 10'h045;
  localparam logic [9:0] ADDR_PEAK_RIGHT = 10'h046;
  localparam logic [9:0] ADDR_H00 = 10'h048;
  localparam logic [9:0] ADDR_H20 = 10'h04e;
  localparam logic [9:0] ADDR_H21 = 10'h04f;
  localparam logic [9:0] ADDR_H22 = 10'h050;

  // CONFIGURATION WORD LAYOUT
  typedef logic [CONFIG_WORDS-1:0][31:0] config_words_t;

  function automatic config_words_t config_words(input ipm_cfg_t cfg);
    config_words_t words;
    words[0] = {5'd0, cfg.cy, 5'd0, cfg.cx};
    words[1] = {20'd0, cfg.focal};
    words[2] = {14'd0, cfg.inv_focal};
    words[3] = {5'd0, cfg.row_bottom, 5'd0, cfg.row_top};
    words[4] = {16'd0, cfg.line_period};
    words[5] = {5'd0, cfg.warp_row, 5'd0, cfg.lines_per_frame};
    words[6] = {2'd0, cfg.base_right, 2'd0, cfg.base_left, 5'd0, cfg.split};
    words[7] = {6'd0, cfg.off_right, 2'd0, cfg.off_left, 1'b0, cfg.rho_shift};
    words[8] = {1'b0, cfg.det_min, cfg.threshold};
    words[9] = {5'd0, cfg.win_y, 5'd0, cfg.win_x};
    words[10] = {cfg.kr_pitch, cfg.ka_pitch};
    words[11] = {cfg.kr_roll, cfg.ka_roll};
    words[12] = {16'd0, cfg.ground_sx};
    words[13] = {14'd0, cfg.ground_x0};
    words[14] = {16'd0, cfg.ground_sz};
    words[15] = {16'd0, cfg.ground_zfar};
    words[16] = {16'd0, cfg.ground_h};
    words[17] = {7'd0, cfg.view_height, 6'd0, cfg.view_width};
    words[18] = {cfg.luma_base, 5'd0};
    words[19] = {16'd0, cfg.luma_stride, 5'd0};
    words[20] = {24'd0, cfg.border};
    return words;
  endfunction

  // CROSSING SYNCHRONIZERS
  logic cfg_ack_sync;
  logic cfg_need_sync;
  logic res_req_sync;
  logic core_in_reset;

  ipm_sync #(.WIDTH(3)) handshake_sync (
    .clk(hclk),
    .rst_n(rst_n),
    .data_in({cfg_ack, cfg_need, res_req}),
    .data_out({cfg_ack_sync, cfg_need_sync, res_req_sync})
  );

  // A core reset shorter than an hclk cycle is caught by a flop that it sets, so that the result
  // crossing always sees it. The flop clears on the first hclk edge after the reset ends.
  logic core_reset_caught;

  always_ff @(posedge hclk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_reset_caught <= 1'b1;
    end else begin
      core_reset_caught <= 1'b0;
    end
  end

  ipm_sync #(.WIDTH(1), .RESET_VALUE(1'b1)) core_reset_sync (
    .clk(hclk),
    .rst_n(rst_n),
    .data_in(core_reset_caught),
    .data_out(core_in_reset)
  );

  // RESET RELEASE
  logic [1:0] reset_age;

  always_ff @(posedge hclk or negedge rst_n) begin
    if (!rst_n) begin
      reset_age <= 2'b00;
    end else begin
      reset_age <= {reset_age[0], 1'b1};
    end
  end

  // HELD ADDRESS PHASE
  // hreadyout is high while hresetn is low, so the bus can hand over an address phase before
  // this side leaves reset. A phase taken up to the third edge after the pin rises is kept in
  // flops without reset, stalled and replayed on the fourth edge. A transfer completing earlier
  // would still see the core's reset level at its reset value, and a commit would skip the
  // handshake.
  logic       held_valid;
  logic       held_write;
  logic [9:0] held_address;
  logic       hold_window;
  logic       replay;
  logic       held_clk;

  assign hold_window = ~reset_age[0];
  assign replay = held_valid & (reset_age == 2'b01);

  ipm_clock_gate held_gate (
    .clk(hclk),
    .rst_n(1'b1),
    .enable(hold_window && ahb_hready),
    .test_enable(scan_en),
    .gated_clk(held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_valid <= ahb_hsel & ahb_htrans[1];
    held_write <= ahb_hwrite;
    held_address <= ahb_haddr[11:2];
  end

  // BUS PHASES
  // Reads take one wait state so that read data comes from a registered address and sees a
  // write made in the cycle before.
  logic       address_phase;
  logic       phase_valid;
  logic       phase_write;
  logic [9:0] phase_address;
  logic       ready;
  logic       write_active;
  logic       read_active;
  logic [9:0] address;
  logic       config_address;
  logic       write_done;
  logic       cfg_busy;
  logic       commit;
  logic       address_clk;

  assign address_phase = ahb_hsel & ahb_htrans[1] & ahb_hready & ~hold_window;
  assign phase_valid = address_phase | replay;
  assign phase_write = replay ? held_write : ahb_hwrite;
  assign phase_address = replay ? held_address : ahb_haddr[11:2];
  assign config_address = (phase_address == ADDR_CTRL) |
                          ((phase_address >= ADDR_CAM_CENTER) & (phase_address <= ADDR_BORDER));
  assign write_done = write_active & ready;
  assign ahb_hresp = 1'b0;

  ipm_clock_gate address_gate (
    .clk(hclk),
    .rst_n(1'b1),
    .enable(phase_valid),
    .test_enable(scan_en),
    .gated_clk(address_clk)
  );

  always_ff @(posedge address_clk or negedge rst_n) begin
    if (!rst_n) begin
      address <= 10'd0;
    end else begin
      address <= phase_address;
    end
  end

  always_ff @(posedge hclk or negedge rst_n) begin
    if (!rst_n) begin
      write_active <= 1'b0;
      read_active <= 1'b0;
    end else begin
      if (phase_valid) begin
        write_active <= phase_write;
        read_active <= ~phase_write;
      end else if (read_active) begin
        read_active <= 1'b0;
      end else if (!(write_active && !ready)) begin
        write_active <= write_active & ~ready;
      end
    end
  end

  // READY
  logic ready_next;

  always_comb begin
    if (phase_valid) begin
      ready_next = phase_write & ~(config_address & (cfg_busy | commit));
    end else if (read_active) begin
      ready_next = 1'b1;
    end else if (write_active && !ready) begin
      ready_next = ~cfg_busy;
    end else begin
      ready_next = 1'b1;
    end
  end

  always_ff @(posedge hclk or negedge rst_n) begin
    if (!rst_n) begin
      ready <= 1'b1;
    end else begin
      ready <= ready_next;
    end
  end

  // HREADYOUT
  // The port comes straight from one flop, which hresetn itself sets, so it is high while the
  // pin is low and until the first edge after it rises. The flop then loads what ready and the
  // held phase will show after the edge. Both hold their reset values while rst_n is low, and
  // their next-state logic gives those same values there, so the flop needs no term for rst_n.
  logic held_valid_next;

  assign held_valid_next = (hold_window && ahb_hready) ? (ahb_hsel & ahb_htrans[1]) : held_valid;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      ahb_hreadyout <= 1'b1;
    end else begin
      ahb_hreadyout <= ready_next & ~(held_valid_next & ~reset_age[0]);
    end
  end

  // CONTROL
  logic irq_enable;

  assign commit = write_done & (address == ADDR_CTRL) & ahb_hwdata[0];

  always_ff @(posedge hclk or negedge rst_n) begin
    if (!rst_n) begin
      irq_enable <= 1'b0;
    end else if (write_done && address == ADDR_CTRL) begin
      irq_enable <= ahb_hwdata[1];
    end
  end

  // LIVE CONFIGURATION
  // Each word is kept as it reads, with one clock gate per word and unused bits constant zero.
  // The reset and mask words are signals rather than parameters, because the four-state
  // simulator cannot take structure fields in a constant expression.
  config_words_t reset_words;
  config_words_t mask_words;
  logic [31:0]   live_words [CONFIG_WORDS];
  ipm_cfg_t      live;

  assign reset_words = config_words(cfg_reset());
  assign mask_words = config_words('1);

  for (genvar i = 0; i < CONFIG_WORDS; i++) begin : g_live
    logic        word_clk;
    logic [31:0] word;

    ipm_clock_gate word_gate (
      .clk(hclk),
      .rst_n(rst_n),
      .enable(write_done && (address == ADDR_CAM_CENTER + 10'(i))),
      .test_enable(scan_en),
      .gated_clk(word_clk)
    );

    always_ff @(posedge word_clk or negedge rst_n) begin
      if (!rst_n) begin
        word <= reset_words[i];
      end else begin
        word <= ahb_hwdata & mask_words[i];
      end
    end

    assign live_words[i] = word;
  end

  always_comb begin
    live.cx = live_words[0][10:0];
    live.cy = live_words[0][26:16];
    live.focal = live_words[1][11:0];
    live.inv_focal = live_words[2][17:0];
    live.row_top = live_words[3][10:0];
    live.row_bottom = live_words[3][26:16];
    live.line_period = live_words[4][15:0];
    live.lines_per_frame = live_words[5][10:0];
    live.warp_row = live_words[5][26:16];
    live.split = live_words[6][10:0];
    live.base_left = live_words[6][21:16];
    live.base_right = live_words[6][29:24];
    live.rho_shift = live_words[7][2:0];
    live.off_left = live_words[7][13:4];
    live.off_right = live_words[7][25:16];
    live.threshold = live_words[8][15:0];
    live.det_min = live_words[8][30:16];
    live.win_x = live_words[9][10:0];
    live.win_y = live_words[9][26:16];
    live.ka_pitch = live_words[10][15:0];
    live.kr_pitch = live_words[10][31:16];
    live.ka_roll = live_words[11][15:0];
    live.kr_roll = live_words[11][31:16];
    live.ground_sx = live_words[12][15:0];
    live.ground_x0 = live_words[13][17:0];
    live.ground_sz = live_words[14][15:0];
    live.ground_zfar = live_words[15][15:0];
    live.ground_h = live_words[16][15:0];
    live.view_width = live_words[17][9:0];
    live.view_height = live_words[17][24:16];
    live.luma_base = live_words[18][31:5];
    live.luma_stride = live_words[19][15:5];
    live.border = live_words[20][7:0];
  end

  // COMMITTED COPY
  // The copy has no reset, and its gate stays shut during reset, so that a fabric reset never
  // changes it under a capture in the core. It takes the live reset values on the second edge
  // after the reset ends, when the core has long seen the request drop and before the first
  // write can complete.
  logic committed_load;

  assign committed_load = commit | (reset_age == 2'b01);

  ipm_gated_register #(
    .WIDTH($bits(ipm_cfg_t))
  ) committed_copy (
    .clk(hclk),
    .rst_n(1'b1),
    .load(committed_load),
    .test_enable(scan_en),
    .data_in(live),
    .data_out(cfg_committed)
  );

  // COMMIT HANDSHAKE
  // A need from the core starts a transfer only while no write is on the bus, so a
  // configuration write let through with hreadyout high always finds the handshake idle.
  typedef enum logic [1:0] {
    CFG_IDLE,
    CFG_REQUEST,
    CFG_RELEASE
  } cfg_state_t;

  cfg_state_t cfg_state;
  logic       need_start;

  assign cfg_busy = (cfg_state != CFG_IDLE);
  assign need_start = (cfg_state == CFG_IDLE) & cfg_need_sync & ~core_in_reset &
                      ~write_active & ~(phase_valid & phase_write);

  always_ff @(posedge hclk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_state <= CFG_IDLE;
      cfg_req <= 1'b0;
    end else begin
      case (cfg_state)
        CFG_IDLE: begin
          if ((commit && !core_in_reset) || need_start) begin
            cfg_state <= CFG_REQUEST;
            cfg_req <= 1'b1;
          end
        end
        CFG_REQUEST: begin
          if (cfg_ack_sync || core_in_reset) begin
            cfg_state <= CFG_RELEASE;
            cfg_req <= 1'b0;
          end
        end
        default: begin
          if (!cfg_ack_sync) begin
            cfg_state <= CFG_IDLE;
          end
        end
      endcase
    end
  end

  // RESULT CAPTURE
  // A capture is staged and kept only if the core's reset level stays clear for three cycles
  // after it, which covers the synchronizer delay of an assertion just before it. The core's
  // result registers clear at once on its reset, so this copy cannot be taken at the landing.
  typedef enum logic [1:0] {
    RES_IDLE,
    RES_VERIFY,
    RES_ACK,
    RES_WAIT_LOW
  } res_state_t;

  res_state_t                  res_state;
  logic [1:0]                  verify_count;
  logic [KEPT_RESULT_BITS-1:0] res_staged;
  logic [KEPT_RESULT_BITS-1:0] result_fields;
  ipm_res_t                    staged_result;
  ipm_res_t                    result;
  logic                        capture;
  logic                        land;
  logic                        frame_done;
  logic                        axi_error;
  logic [15:0]                 frame_count;
  logic [15:0]                 holdoff_count;
  logic [15:0]                 skip_count;
  logic                        status_write;

  assign capture = (res_state == RES_IDLE) & res_req_sync & ~core_in_reset;
  assign land = (res_state == RES_VERIFY) & ~core_in_reset & (verify_count == 2'd0);
  assign status_write = write_done & (address == ADDR_STATUS);

  always_ff @(posedge hclk or negedge rst_n) begin
    if (!rst_n) begin
      res_state <= RES_IDLE;
      verify_count <= 2'd0;
      res_ack <= 1'b0;
    end else begin
      case (res_state)
        RES_IDLE: begin
          if (capture) begin
            res_state <= RES_VERIFY;
            verify_count <= VERIFY_CYCLES - 2'd1;
          end
        end
        RES_VERIFY: begin
          if (core_in_reset) begin
            res_state <= RES_WAIT_LOW;
          end else if (land) begin
            res_state <= RES_ACK;
            res_ack <= 1'b1;
          end else begin
            verify_count <= verify_count - 2'd1;
          end
        end
        RES_ACK: begin
          if (!res_req_sync || core_in_reset) begin
            res_state <= RES_IDLE;
            res_ack <= 1'b0;
          end
        end
        default: begin
          if (!res_req_sync) begin
            res_state <= RES_IDLE;
          end
        end
      endcase
    end
  end

  // Clocked by a capture only, never during reset
  ipm_gated_register #(
    .WIDTH(KEPT_RESULT_BITS)
  ) staged_copy (
    .clk(hclk),
    .rst_n(1'b1),
    .load(capture),
    .test_enable(scan_en),
    .data_in(pack_kept_result(res)),
    .data_out(res_staged)
  );

  ipm_gated_register #(
    .WIDTH(KEPT_RESULT_BITS)
  ) result_copy (
    .clk(hclk),
    .rst_n(rst_n),
    .load(land),
    .test_enable(scan_en),
    .data_in(res_staged),
    .data_out(result_fields)
  );

  assign staged_result = unpack_kept_result(res_staged);
  assign result = unpack_kept_result(result_fields);

  // STATUS AND COUNTS
  // Each result carries the held cycles and skipped warps since the one before
  function automatic logic [15:0] add_saturating(input logic [15:0] count, input logic [15:0] events);
    logic [16:0] sum;
    sum = {1'b0, count} + {1'b0, events};
    return sum[16] ? 16'hffff : sum[15:0];
  endfunction

  always_ff @(posedge hclk or negedge rst_n) begin
    if (!rst_n) begin
      frame_done <= 1'b0;
      axi_error <= 1'b0;
      frame_count <= 16'd0;
      holdoff_count <= 16'd0;
      skip_count <= 16'd0;
    end else begin
      if (land) begin
        frame_count <= frame_count + 16'd1;
        holdoff_count <= add_saturating(holdoff_count, staged_result.holdoff_count);
        skip_count <= add_saturating(skip_count, staged_result.skip_count);
      end

      // A result landing wins over a clear on the same edge
      if (land) begin
        frame_done <= 1'b1;
      end else if (status_write && ahb_hwdata[0]) begin
        frame_done <= 1'b0;
      end

      if (land && staged_result.axi_error) begin
        axi_error <= 1'b1;
      end else if (status_write && ahb_hwdata[4]) begin
        axi_error <= 1'b0;
      end
    end
  end

  // INTERRUPT
  always_ff @(posedge hclk or negedge rst_n) begin
    if (!rst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= frame_done & irq_enable;
    end
  end

  // REVISION
  // Each bit of the revision has a high and a low tie cell of its own, so that a metal change
  // can move the bit from one to the other. The flow keeps both cells and places them by the read
  // logic.
  logic [7:0] revision_high;
  logic [7:0] revision_low;
  logic [7:0] revision;

  for (genvar b = 0; b < 8; b++) begin : g_revision
    (* keep *) sg13g2_tiehi high (.L_HI(revision_high[b]));
    (* keep *) sg13g2_tielo low (.L_LO(revision_low[b]));
  end

  assign revision = {revision_low[7:1], revision_high[0]};  // 0x01

  // READ DATA
  logic [31:0] read_word;
  logic        config_read;
  logic [4:0]  config_index;
  logic        read_clk;

  assign config_read = (address >= ADDR_CAM_CENTER) & (address <= ADDR_BORDER);
  assign config_index = 5'(address - ADDR_CAM_CENTER);

  always_comb begin
    read_word = 32'd0;
    case (address)
      ADDR_ID: read_word = {DEVICE_CODE, revision};
      ADDR_CTRL: read_word = {30'd0, irq_enable, cfg_busy};
      ADDR_STATUS: read_word = {26'd0, core_in_reset, axi_error, result.right_found,
                                result.left_found, result.measured, frame_done};
      ADDR_FRAME_COUNT: read_word = {16'd0, frame_count};
      ADDR_HOLDOFF_COUNT: read_word = {16'd0, holdoff_count};
      ADDR_SKIP_COUNT: read_word = {16'd0, skip_count};
      ADDR_PITCH: read_word = 32'(result.pitch);
      ADDR_ROLL: read_word = 32'(result.roll);
      ADDR_PITCH_RATE: read_word = 32'(result.pitch_rate);
      ADDR_ROLL_RATE: read_word = 32'(result.roll_rate);
      ADDR_VANISH: read_word = {result.vanish_y, result.vanish_x};
      ADDR_PEAK_LEFT: read_word = {2'd0, result.left_rho, 2'd0, result.left_theta, result.left_count};
      ADDR_PEAK_RIGHT: read_word = {2'd0, result.right_rho, 2'd0, result.right_theta, result.right_count};
      ADDR_H00: read_word = 32'(signed'(result.homography[0]));
      ADDR_H00 + 10'd1: read_word = 32'(signed'(result.homography[1]));
      ADDR_H00 + 10'd2: read_word = 32'(signed'(result.homography[2]));
      ADDR_H00 + 10'd3: read_word = 32'(signed'(result.homography[3]));
      ADDR_H00 + 10'd4: read_word = 32'(signed'(result.homography[4]));
      ADDR_H00 + 10'd5: read_word = 32'(signed'(result.homography[5]));
      ADDR_H20: read_word = 32'd0;
      ADDR_H21: read_word = 32'(signed'(result.homography[7]));
      ADDR_H22: read_word = 32'(signed'(result.homography[8]));
      default: begin
        if (config_read) begin
          read_word = live_words[config_index];
        end
      end
    endcase
  end

  ipm_clock_gate read_gate (
    .clk(hclk),
    .rst_n(1'b1),
    .enable(read_active),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      ahb_hrdata <= 32'd0;
    end else begin
      ahb_hrdata <= read_word;
    end
  end

endmodule
