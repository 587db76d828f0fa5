// AHB-Lite register slave with the fabric side of the configuration and result crossings.
module ipm_ahb_regs
  import ipm_pkg::*;
(
  input  logic            hclk,
  input  logic            rst_n,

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

  localparam logic [31:0] ID_VALUE = 32'h4950_4d01;
  localparam logic [1:0] VERIFY_CYCLES = 2'd3;

  // WORD ADDRESSES
  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_CTRL = 10'h001;
  localparam logic [9:0] ADDR_STATUS = 10'h002;
  localparam logic [9:0] ADDR_FRAME_COUNT = 10'h003;
  localparam logic [9:0] ADDR_HOLDOFF_COUNT = 10'h004;
  localparam logic [9:0] ADDR_SKIP_COUNT = 10'h005;
  localparam logic [9:0] ADDR_CAM_CENTER = 10'h008;
  localparam logic [9:0] ADDR_CAM_FOCAL = 10'h009;
  localparam logic [9:0] ADDR_CAM_INV_FOCAL = 10'h00a;
  localparam logic [9:0] ADDR_REGION = 10'h00b;
  localparam logic [9:0] ADDR_LINE_PERIOD = 10'h00c;
  localparam logic [9:0] ADDR_FRAME_LINES = 10'h00d;
  localparam logic [9:0] ADDR_BANDS = 10'h00e;
  localparam logic [9:0] ADDR_RHO = 10'h00f;
  localparam logic [9:0] ADDR_PEAK = 10'h010;
  localparam logic [9:0] ADDR_WINDOW = 10'h011;
  localparam logic [9:0] ADDR_GAIN_PITCH = 10'h012;
  localparam logic [9:0] ADDR_GAIN_ROLL = 10'h013;
  localparam logic [9:0] ADDR_GROUND_X = 10'h014;
  localparam logic [9:0] ADDR_GROUND_X0 = 10'h015;
  localparam logic [9:0] ADDR_GROUND_Z = 10'h016;
  localparam logic [9:0] ADDR_GROUND_ZFAR = 10'h017;
  localparam logic [9:0] ADDR_GROUND_H = 10'h018;
  localparam logic [9:0] ADDR_VIEW_SIZE = 10'h019;
  localparam logic [9:0] ADDR_LUMA_BASE = 10'h01a;
  localparam logic [9:0] ADDR_LUMA_STRIDE = 10'h01b;
  localparam logic [9:0] ADDR_BORDER = 10'h01c;
  localparam logic [9:0] ADDR_PITCH = 10'h040;
  localparam logic [9:0] ADDR_ROLL = 10'h041;
  localparam logic [9:0] ADDR_PITCH_RATE = 10'h042;
  localparam logic [9:0] ADDR_ROLL_RATE = 10'h043;
  localparam logic [9:0] ADDR_VANISH = 10'h044;
  localparam logic [9:0] ADDR_PEAK_LEFT = 10'h045;
  localparam logic [9:0] ADDR_PEAK_RIGHT = 10'h046;
  localparam logic [9:0] ADDR_H00 = 10'h048;
  localparam logic [9:0] ADDR_H22 = 10'h050;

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

  ipm_sync #(.WIDTH(1), .RESET_VALUE(1'b1)) core_reset_sync (
    .clk(hclk),
    .rst_n(rst_n),
    .data_in(~core_rst_n),
    .data_out(core_in_reset)
  );

  // BUS PHASES
  // Reads take one wait state so that read data comes from a registered address and sees a
  // write made in the cycle before.
  logic       address_phase;
  logic       write_active;
  logic       read_active;
  logic [9:0] address;
  logic       config_address;
  logic       write_done;
  logic       cfg_busy;
  logic       commit;

  assign address_phase = ahb_hsel & ahb_htrans[1] & ahb_hready;
  assign config_address = (ahb_haddr[11:2] == ADDR_CTRL) |
                          ((ahb_haddr[11:2] >= ADDR_CAM_CENTER) & (ahb_haddr[11:2] <= ADDR_BORDER));
  assign write_done = write_active & ahb_hreadyout;
  assign ahb_hresp = 1'b0;

  always_ff @(posedge hclk or negedge rst_n) begin
    if (!rst_n) begin
      write_active <= 1'b0;
      read_active <= 1'b0;
      address <= 10'd0;
      ahb_hreadyout <= 1'b0;
    end else begin
      if (address_phase) begin
        address <= ahb_haddr[11:2];
        write_active <= ahb_hwrite;
        read_active <= ~ahb_hwrite;
        ahb_hreadyout <= ahb_hwrite & ~(config_address & (cfg_busy | commit));
      end else if (read_active) begin
        read_active <= 1'b0;
        ahb_hreadyout <= 1'b1;
      end else if (write_active && !ahb_hreadyout) begin
        ahb_hreadyout <= ~cfg_busy;
      end else begin
        write_active <= write_active & ~ahb_hreadyout;
        ahb_hreadyout <= 1'b1;
      end
    end
  end

  // LIVE CONFIGURATION
  ipm_cfg_t live;
  logic     irq_enable;

  assign commit = write_done & (address == ADDR_CTRL) & ahb_hwdata[0];

  always_ff @(posedge hclk or negedge rst_n) begin
    if (!rst_n) begin
      live <= cfg_reset();
      irq_enable <= 1'b0;
    end else if (write_done) begin
      case (address)
        ADDR_CTRL: begin
          irq_enable <= ahb_hwdata[1];
        end
        ADDR_CAM_CENTER: begin
          live.cx <= ahb_hwdata[10:0];
          live.cy <= ahb_hwdata[26:16];
        end
        ADDR_CAM_FOCAL: begin
          live.focal <= ahb_hwdata[11:0];
        end
        ADDR_CAM_INV_FOCAL: begin
          live.inv_focal <= ahb_hwdata[17:0];
        end
        ADDR_REGION: begin
          live.row_top <= ahb_hwdata[10:0];
          live.row_bottom <= ahb_hwdata[26:16];
        end
        ADDR_LINE_PERIOD: begin
          live.line_period <= ahb_hwdata[15:0];
        end
        ADDR_FRAME_LINES: begin
          live.lines_per_frame <= ahb_hwdata[10:0];
          live.warp_row <= ahb_hwdata[26:16];
        end
        ADDR_BANDS: begin
          live.split <= ahb_hwdata[10:0];
          live.base_left <= ahb_hwdata[21:16];
          live.base_right <= ahb_hwdata[29:24];
        end
        ADDR_RHO: begin
          live.rho_shift <= ahb_hwdata[2:0];
          live.off_left <= ahb_hwdata[13:4];
          live.off_right <= ahb_hwdata[25:16];
        end
        ADDR_PEAK: begin
          live.threshold <= ahb_hwdata[15:0];
          live.det_min <= ahb_hwdata[30:16];
        end
        ADDR_WINDOW: begin
          live.win_x <= ahb_hwdata[10:0];
          live.win_y <= ahb_hwdata[26:16];
        end
        ADDR_GAIN_PITCH: begin
          live.ka_pitch <= ahb_hwdata[15:0];
          live.kr_pitch <= ahb_hwdata[31:16];
        end
        ADDR_GAIN_ROLL: begin
          live.ka_roll <= ahb_hwdata[15:0];
          live.kr_roll <= ahb_hwdata[31:16];
        end
        ADDR_GROUND_X: begin
          live.ground_sx <= ahb_hwdata[15:0];
        end
        ADDR_GROUND_X0: begin
          live.ground_x0 <= ahb_hwdata[17:0];
        end
        ADDR_GROUND_Z: begin
          live.ground_sz <= ahb_hwdata[15:0];
        end
        ADDR_GROUND_ZFAR: begin
          live.ground_zfar <= ahb_hwdata[15:0];
        end
        ADDR_GROUND_H: begin
          live.ground_h <= ahb_hwdata[15:0];
        end
        ADDR_VIEW_SIZE: begin
          live.view_width <= ahb_hwdata[9:0];
          live.view_height <= ahb_hwdata[24:16];
        end
        ADDR_LUMA_BASE: begin
          live.luma_base <= ahb_hwdata[31:5];
        end
        ADDR_LUMA_STRIDE: begin
          live.luma_stride <= ahb_hwdata[15:5];
        end
        ADDR_BORDER: begin
          live.border <= ahb_hwdata[7:0];
        end
        default: begin
        end
      endcase
    end
  end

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
                      ~write_active & ~(address_phase & ahb_hwrite);

  always_ff @(posedge hclk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_state <= CFG_IDLE;
      cfg_req <= 1'b0;
      cfg_committed <= cfg_reset();
    end else begin
      if (commit) begin
        cfg_committed <= live;
      end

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
  // after it, which covers the synchronizer delay of an assertion just before it.
  typedef enum logic [1:0] {
    RES_IDLE,
    RES_VERIFY,
    RES_ACK,
    RES_WAIT_LOW
  } res_state_t;

  res_state_t  res_state;
  logic [1:0]  verify_count;
  ipm_res_t    res_staged;
  ipm_res_t    result;
  logic        capture;
  logic        land;
  logic        frame_done;
  logic        axi_error;
  logic [15:0] frame_count;
  logic        status_write;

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

  always_ff @(posedge hclk or negedge rst_n) begin
    if (!rst_n) begin
      res_staged <= '0;
      result <= '0;
      frame_done <= 1'b0;
      axi_error <= 1'b0;
      frame_count <= 16'd0;
    end else begin
      if (capture) begin
        res_staged <= res;
      end

      if (land) begin
        result <= res_staged;
        frame_count <= frame_count + 16'd1;
      end

      // A result landing wins over a clear on the same edge
      if (land) begin
        frame_done <= 1'b1;
      end else if (status_write && ahb_hwdata[0]) begin
        frame_done <= 1'b0;
      end

      if (land && res_staged.axi_error) begin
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

  // READ DATA
  logic [31:0] read_word;

  always_comb begin
    read_word = 32'd0;
    case (address)
      ADDR_ID: read_word = ID_VALUE;
      ADDR_CTRL: read_word = {30'd0, irq_enable, cfg_busy};
      ADDR_STATUS: read_word = {26'd0, core_in_reset, axi_error, result.right_found,
                                result.left_found, result.measured, frame_done};
      ADDR_FRAME_COUNT: read_word = {16'd0, frame_count};
      ADDR_HOLDOFF_COUNT: read_word = {16'd0, result.holdoff_count};
      ADDR_SKIP_COUNT: read_word = {16'd0, result.skip_count};
      ADDR_CAM_CENTER: read_word = {5'd0, live.cy, 5'd0, live.cx};
      ADDR_CAM_FOCAL: read_word = {20'd0, live.focal};
      ADDR_CAM_INV_FOCAL: read_word = {14'd0, live.inv_focal};
      ADDR_REGION: read_word = {5'd0, live.row_bottom, 5'd0, live.row_top};
      ADDR_LINE_PERIOD: read_word = {16'd0, live.line_period};
      ADDR_FRAME_LINES: read_word = {5'd0, live.warp_row, 5'd0, live.lines_per_frame};
      ADDR_BANDS: read_word = {2'd0, live.base_right, 2'd0, live.base_left, 5'd0, live.split};
      ADDR_RHO: read_word = {6'd0, live.off_right, 2'd0, live.off_left, 1'b0, live.rho_shift};
      ADDR_PEAK: read_word = {1'b0, live.det_min, live.threshold};
      ADDR_WINDOW: read_word = {5'd0, live.win_y, 5'd0, live.win_x};
      ADDR_GAIN_PITCH: read_word = {live.kr_pitch, live.ka_pitch};
      ADDR_GAIN_ROLL: read_word = {live.kr_roll, live.ka_roll};
      ADDR_GROUND_X: read_word = {16'd0, live.ground_sx};
      ADDR_GROUND_X0: read_word = {14'd0, live.ground_x0};
      ADDR_GROUND_Z: read_word = {16'd0, live.ground_sz};
      ADDR_GROUND_ZFAR: read_word = {16'd0, live.ground_zfar};
      ADDR_GROUND_H: read_word = {16'd0, live.ground_h};
      ADDR_VIEW_SIZE: read_word = {7'd0, live.view_height, 6'd0, live.view_width};
      ADDR_LUMA_BASE: read_word = {live.luma_base, 5'd0};
      ADDR_LUMA_STRIDE: read_word = {16'd0, live.luma_stride, 5'd0};
      ADDR_BORDER: read_word = {24'd0, live.border};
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
      ADDR_H00 + 10'd6: read_word = 32'(signed'(result.homography[6]));
      ADDR_H00 + 10'd7: read_word = 32'(signed'(result.homography[7]));
      ADDR_H22: read_word = 32'(signed'(result.homography[8]));
      default: begin
      end
    endcase
  end

  always_ff @(posedge hclk or negedge rst_n) begin
    if (!rst_n) begin
      ahb_hrdata <= 32'd0;
    end else if (read_active) begin
      ahb_hrdata <= read_word;
    end
  end

endmodule
