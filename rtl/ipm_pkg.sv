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

endpackage
