// Vote subsystem: theta lanes and the four accumulator banks.
module ipm_vote_array #(
  parameter int THETA_LANES = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  ipm_pkg::ipm_cfg_t    cfg,
  input  logic                 pix_valid,
  input  logic signed [11:0]   pix_x,
  input  logic signed [11:0]   pix_y,
  input  logic [5:0]           pix_angle,
  input  logic [3:0]           pix_weight,
  input  logic                 pix_band,
  input  logic                 scan_start,
  output logic                 scan_valid,
  output logic [7:0]           scan_addr,
  output logic [3:0][31:0]     scan_data,
  output logic                 scan_done,
  output logic                 votes_busy
);

  localparam int BANKS_PER_LANE = 4 / THETA_LANES;

  // THETA LANES
  logic [THETA_LANES-1:0][BANKS_PER_LANE-1:0] lane_valid;
  logic [THETA_LANES-1:0][7:0]                lane_addr;
  logic [THETA_LANES-1:0]                     lane_half;
  logic [THETA_LANES-1:0][3:0]                lane_weight;
  logic [THETA_LANES-1:0]                     lane_busy;

  for (genvar l = 0; l < THETA_LANES; l++) begin : g_lane
    ipm_vote_lane #(
      .THETA_LANES(THETA_LANES),
      .LANE(l)
    ) lane (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .cfg(cfg),
      .pix_valid(pix_valid),
      .pix_x(pix_x),
      .pix_y(pix_y),
      .pix_angle(pix_angle),
      .pix_weight(pix_weight),
      .pix_band(pix_band),
      .vote_valid(lane_valid[l]),
      .vote_addr(lane_addr[l]),
      .vote_half(lane_half[l]),
      .vote_weight(lane_weight[l]),
      .busy(lane_busy[l])
    );
  end

  // ACCUMULATOR BANKS
  // Bank b takes lane b mod THETA_LANES; every bank runs the same scan, so bank 0 marks the stream.
  logic [3:0]      bank_scan_valid;
  logic [3:0][7:0] bank_scan_addr;
  logic [3:0]      bank_scan_done;
  logic [3:0]      bank_busy;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    ipm_accum_bank bank (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .vote_valid(lane_valid[b % THETA_LANES][b / THETA_LANES]),
      .vote_addr(lane_addr[b % THETA_LANES]),
      .vote_half(lane_half[b % THETA_LANES]),
      .vote_weight(lane_weight[b % THETA_LANES]),
      .scan_start(scan_start),
      .scan_valid(bank_scan_valid[b]),
      .scan_addr(bank_scan_addr[b]),
      .scan_data(scan_data[b]),
      .scan_done(bank_scan_done[b]),
      .busy(bank_busy[b])
    );
  end

  assign scan_valid = bank_scan_valid[0];
  assign scan_addr = bank_scan_addr[0];
  assign scan_done = bank_scan_done[0];
  assign votes_busy = pix_valid | (|lane_busy) | (|bank_busy);

endmodule
