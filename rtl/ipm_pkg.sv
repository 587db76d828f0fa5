// Shared types and constants of Hakea-IPM.
package ipm_pkg;

  // FRAME GEOMETRY
  localparam int FRAME_WIDTH = 1920;
  localparam int FRAME_HEIGHT = 1080;

  // COMMITTED CONFIGURATION
  typedef struct packed {
    logic [10:0] cx;
    logic [10:0] cy;
    logic [11:0] focal;
    logic [17:0] inv_focal;
    logic [10:0] row_top;
    logic [10:0] row_bottom;
    logic [15:0] line_period;
    logic [10:0] lines_per_frame;
    logic [10:0] warp_row;
    logic [10:0] split;
    logic [5:0] base_left;
    logic [5:0] base_right;
    logic [2:0] rho_shift;
    logic signed [9:0] off_left;
    logic signed [9:0] off_right;
    logic [15:0] threshold;
    logic [14:0] det_min;
    logic [10:0] win_x;
    logic [10:0] win_y;
    logic [15:0] ka_pitch;
    logic [15:0] kr_pitch;
    logic [15:0] ka_roll;
    logic [15:0] kr_roll;
    logic [15:0] ground_sx;
    logic signed [17:0] ground_x0;
    logic [15:0] ground_sz;
    logic [15:0] ground_zfar;
    logic [15:0] ground_h;
    logic [9:0] view_width;
    logic [8:0] view_height;
    logic [26:0] luma_base;     // address bits [31:5]
    logic [10:0] luma_stride;   // stride bits [15:5]
    logic [7:0] border;
  } ipm_cfg_t;

  // PUBLISHED RESULTS
  typedef struct packed {
    logic signed [17:0] pitch;
    logic signed [17:0] roll;
    logic signed [17:0] pitch_rate;
    logic signed [17:0] roll_rate;
    logic signed [15:0] vanish_x;
    logic signed [15:0] vanish_y;
    logic measured;
    logic left_found;
    logic right_found;
    logic [15:0] left_count;
    logic [5:0] left_theta;
    logic [5:0] left_rho;
    logic [15:0] right_count;
    logic [5:0] right_theta;
    logic [5:0] right_rho;
    logic [8:0][23:0] homography;   // h00, h01, h02, h10, ... h22 at index 0..8
    logic axi_error;
    logic [15:0] holdoff_count;
    logic [15:0] skip_count;
  } ipm_res_t;

  // SINE AND COSINE TABLES
  // Quarter wave of round(16384 * cos(j * pi / 64)) for j = 0 to 32; the full tables of
  // codes 0 to 63 follow by symmetry, which holds exactly for the rounded values.
  function automatic logic [14:0] quarter_cos_q14(input logic [5:0] index);
    case (index)
      6'd0: return 15'd16384;
      6'd1: return 15'd16364;
      6'd2: return 15'd16305;
      6'd3: return 15'd16207;
      6'd4: return 15'd16069;
      6'd5: return 15'd15893;
      6'd6: return 15'd15679;
      6'd7: return 15'd15426;
      6'd8: return 15'd15137;
      6'd9: return 15'd14811;
      6'd10: return 15'd14449;
      6'd11: return 15'd14053;
      6'd12: return 15'd13623;
      6'd13: return 15'd13160;
      6'd14: return 15'd12665;
      6'd15: return 15'd12140;
      6'd16: return 15'd11585;
      6'd17: return 15'd11003;
      6'd18: return 15'd10394;
      6'd19: return 15'd9760;
      6'd20: return 15'd9102;
      6'd21: return 15'd8423;
      6'd22: return 15'd7723;
      6'd23: return 15'd7005;
      6'd24: return 15'd6270;
      6'd25: return 15'd5520;
      6'd26: return 15'd4756;
      6'd27: return 15'd3981;
      6'd28: return 15'd3196;
      6'd29: return 15'd2404;
      6'd30: return 15'd1606;
      6'd31: return 15'd804;
      default: return 15'd0;
    endcase
  endfunction

  function automatic logic signed [15:0] cos_q14(input logic [5:0] code);
    logic signed [15:0] magnitude;
    if (code <= 6'd32) begin
      return signed'({1'b0, quarter_cos_q14(code)});
    end
    magnitude = signed'({1'b0, quarter_cos_q14(6'd0 - code)});
    return -magnitude;
  endfunction

  function automatic logic signed [15:0] sin_q14(input logic [5:0] code);
    if (code <= 6'd32) begin
      return signed'({1'b0, quarter_cos_q14(6'd32 - code)});
    end
    return signed'({1'b0, quarter_cos_q14(code - 6'd32)});
  endfunction

  // Either table through one quarter-wave lookup, for units that need one value at a time.
  function automatic logic signed [15:0] trig_q14(input logic [5:0] code, input logic sine);
    logic [5:0]         index;
    logic signed [15:0] magnitude;
    if (sine) begin
      index = (code <= 6'd32) ? 6'd32 - code : code - 6'd32;
    end else begin
      index = (code <= 6'd32) ? code : 6'd0 - code;
    end
    magnitude = signed'({1'b0, quarter_cos_q14(index)});
    if (!sine && (code > 6'd32)) begin
      return -magnitude;
    end
    return magnitude;
  endfunction

  // CONFIGURATION RESET VALUES
  function automatic ipm_cfg_t cfg_reset();
    ipm_cfg_t value;
    value.cx = 11'd960;
    value.cy = 11'd540;
    value.focal = 12'd1000;
    value.inv_focal = 18'd16777;
    value.row_top = 11'd540;
    value.row_bottom = 11'd1000;
    value.line_period = 16'd4000;
    value.lines_per_frame = 11'd1125;
    value.warp_row = 11'd1081;
    value.split = 11'd960;
    value.base_left = 6'd8;
    value.base_right = 6'd40;
    value.rho_shift = 3'd4;
    value.off_left = -10'sd32;
    value.off_right = -10'sd32;
    value.threshold = 16'd16;
    value.det_min = 15'd2048;
    value.win_x = 11'd1000;
    value.win_y = 11'd500;
    value.ka_pitch = 16'd16384;
    value.kr_pitch = 16'd4096;
    value.ka_roll = 16'd16384;
    value.kr_roll = 16'd4096;
    value.ground_sx = 16'd41;
    value.ground_x0 = -18'sd10496;
    value.ground_sz = 16'd205;
    value.ground_zfar = 16'd61440;
    value.ground_h = 16'd2560;
    value.view_width = 10'd512;
    value.view_height = 9'd256;
    value.luma_base = 27'd0;
    value.luma_stride = 11'd64;
    value.border = 8'd0;
    return value;
  endfunction

  // CLOSED FRAME FIELDS
  // A closed frame keeps only the fields that its peak, pose and warp steps read, packed in two
  // words. Unpacking fills every other field with its reset value.
  localparam int FRAME_STEP_BITS = 286;
  localparam int FRAME_WARP_BITS = 76;

  function automatic logic [FRAME_STEP_BITS-1:0] pack_frame_steps(input ipm_cfg_t cfg);
    return {cfg.cx, cfg.cy, cfg.focal, cfg.inv_focal, cfg.base_left, cfg.base_right, cfg.rho_shift,
            cfg.off_left, cfg.off_right, cfg.threshold, cfg.det_min, cfg.win_x, cfg.win_y,
            cfg.ka_pitch, cfg.kr_pitch, cfg.ka_roll, cfg.kr_roll,
            cfg.ground_sx, cfg.ground_x0, cfg.ground_sz, cfg.ground_zfar, cfg.ground_h};
  endfunction

  function automatic ipm_cfg_t unpack_frame_steps(input logic [FRAME_STEP_BITS-1:0] fields);
    ipm_cfg_t cfg;
    cfg = cfg_reset();
    {cfg.cx, cfg.cy, cfg.focal, cfg.inv_focal, cfg.base_left, cfg.base_right, cfg.rho_shift,
     cfg.off_left, cfg.off_right, cfg.threshold, cfg.det_min, cfg.win_x, cfg.win_y,
     cfg.ka_pitch, cfg.kr_pitch, cfg.ka_roll, cfg.kr_roll,
     cfg.ground_sx, cfg.ground_x0, cfg.ground_sz, cfg.ground_zfar, cfg.ground_h} = fields;
    return cfg;
  endfunction

  function automatic logic [FRAME_WARP_BITS-1:0] pack_frame_warp(input ipm_cfg_t cfg);
    return {cfg.warp_row, cfg.luma_base, cfg.luma_stride, cfg.border, cfg.view_width, cfg.view_height};
  endfunction

  function automatic ipm_cfg_t unpack_frame_warp(input logic [FRAME_WARP_BITS-1:0] fields);
    ipm_cfg_t cfg;
    cfg = cfg_reset();
    {cfg.warp_row, cfg.luma_base, cfg.luma_stride, cfg.border, cfg.view_width, cfg.view_height} = fields;
    return cfg;
  endfunction

  // FABRIC RESULT FIELDS
  // The bottom homography row is (0, h21, h22) with 18 significant bits, so the fabric keeps
  // only those bits. Unpacking clears h20 and sign-extends h21 and h22.
  localparam int KEPT_RESULT_BITS = 376;

  function automatic logic [KEPT_RESULT_BITS-1:0] pack_kept_result(input ipm_res_t res);
    return {res.pitch, res.roll, res.pitch_rate, res.roll_rate, res.vanish_x, res.vanish_y,
            res.measured, res.left_found, res.right_found,
            res.left_count, res.left_theta, res.left_rho, res.right_count, res.right_theta, res.right_rho,
            res.homography[5:0], res.homography[7][17:0], res.homography[8][17:0],
            res.axi_error, res.holdoff_count, res.skip_count};
  endfunction

  function automatic ipm_res_t unpack_kept_result(input logic [KEPT_RESULT_BITS-1:0] fields);
    ipm_res_t           res;
    logic signed [17:0] h21;
    logic signed [17:0] h22;
    {res.pitch, res.roll, res.pitch_rate, res.roll_rate, res.vanish_x, res.vanish_y,
     res.measured, res.left_found, res.right_found,
     res.left_count, res.left_theta, res.left_rho, res.right_count, res.right_theta, res.right_rho,
     res.homography[5:0], h21, h22,
     res.axi_error, res.holdoff_count, res.skip_count} = fields;
    res.homography[6] = 24'd0;
    res.homography[7] = 24'(h21);
    res.homography[8] = 24'(h22);
    return res;
  endfunction

endpackage
