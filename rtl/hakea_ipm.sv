// Camera pitch estimator and ground-plane warp engine.
module hakea_ipm
  import ipm_pkg::*;
#(
  parameter int THETA_LANES = `ifdef IPM_THETA_LANES `IPM_THETA_LANES `else 2 `endif,  // the design description's define chooses
  parameter int SCAN_CHAINS = 10
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   hclk,
  input  logic                   hresetn,

  // EDGE STREAM
  input  logic [31:0]            edge_tdata,
  input  logic                   edge_tvalid,
  input  logic                   edge_tuser,
  input  logic                   edge_tlast,
  output logic                   edge_tready,

  // FRAME MEMORY READ
  output logic [1:0]             axi_arid,
  output logic [31:0]            axi_araddr,
  output logic [7:0]             axi_arlen,
  output logic [2:0]             axi_arsize,
  output logic [1:0]             axi_arburst,
  output logic                   axi_arvalid,
  input  logic                   axi_arready,
  input  logic [1:0]             axi_rid,
  input  logic [63:0]            axi_rdata,
  input  logic [1:0]             axi_rresp,
  input  logic                   axi_rlast,
  input  logic                   axi_rvalid,
  output logic                   axi_rready,

  // TOP VIEW
  output logic [7:0]             view_tdata,
  output logic                   view_tvalid,
  output logic                   view_tuser,
  output logic                   view_tlast,
  input  logic                   view_tready,

  // CONTROL
  input  logic                   ahb_hsel,
  input  logic [11:0]            ahb_haddr,
  input  logic [1:0]             ahb_htrans,
  input  logic                   ahb_hwrite,
  input  logic [2:0]             ahb_hsize,
  input  logic [31:0]            ahb_hwdata,
  input  logic                   ahb_hready,
  output logic                   ahb_hreadyout,
  output logic [31:0]            ahb_hrdata,
  output logic                   ahb_hresp,
  output logic                   irq,

  // TEST
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // RESETS
  // The memory port is reset only when both clock domains are, so that it can drain the reads in
  // flight across a core reset alone. Each pin counts toward the port's reset only once it has been
  // low for two clk edges, and stops counting as it rises, so that one reset released as the other
  // is asserted never resets the port.
  logic core_rst_n;
  logic fab_rst_n;
  logic axi_rst_n;
  logic axi_reset_in_n;
  logic core_reset_held;
  logic fabric_reset_held;

  ipm_reset_hold core_reset_hold (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .held(core_reset_held)
  );

  ipm_reset_hold fabric_reset_hold (
    .clk(clk),
    .rst_n(hresetn),
    .test_mode(test_mode),
    .held(fabric_reset_held)
  );

  assign axi_reset_in_n = ~(core_reset_held & fabric_reset_held);

  ipm_reset_sync core_reset (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .sync_rst_n(core_rst_n),
    .early_rst_n()
  );

  ipm_reset_sync fabric_reset (
    .clk(hclk),
    .rst_n(hresetn),
    .test_mode(test_mode),
    .sync_rst_n(fab_rst_n),
    .early_rst_n()
  );

  ipm_reset_sync axi_reset (
    .clk(clk),
    .rst_n(axi_reset_in_n),
    .test_mode(test_mode),
    .sync_rst_n(axi_rst_n),
    .early_rst_n()
  );

  // Chains are stitched after synthesis
  assign scan_out = '0;

  // CONFIGURATION AND RESULT CROSSINGS
  ipm_cfg_t cfg_committed;
  logic     cfg_req;
  logic     cfg_ack;
  logic     cfg_need;
  ipm_res_t res;
  logic     res_req;
  logic     res_ack;

  // FRAME CONTROL
  ipm_cfg_t         shadow_cfg;
  ipm_cfg_t         vote_cfg;
  ipm_cfg_t         frame_cfg;
  logic             rx_enable;
  logic             frame_open;
  logic             tuser_starts_frame;
  logic             clear_busy;
  logic             reload_due;
  logic             reload_ready;
  logic             beat_event;
  logic             beat_user;
  logic [10:0]      beat_row;
  logic [15:0]      holdoff_count;
  logic             holdoff_clear;
  logic             scan_start;
  logic             scan_done;
  logic             votes_busy;
  logic             peak_done;
  logic             pose_start;
  logic             pose_done;
  logic             warp_start;
  logic [26:0]      warp_luma_base;
  logic [10:0]      warp_luma_stride;
  logic [7:0]       warp_border;
  logic [9:0]       warp_view_width;
  logic [8:0]       warp_view_height;
  logic             warp_busy;
  logic             fill_error;
  logic [15:0]      res_holdoff_count;
  logic [15:0]      res_skip_count;
  logic             res_axi_error;

  // VOTE PATH
  logic               pix_valid;
  logic signed [11:0] pix_x;
  logic signed [11:0] pix_y;
  logic [5:0]         pix_angle;
  logic [3:0]         pix_weight;
  logic               pix_band;
  logic               scan_valid;
  logic [7:0]         scan_addr;
  logic [3:0][31:0]   scan_data;

  // PEAK AND POSE
  logic               measured;
  logic               left_found;
  logic               right_found;
  logic [15:0]        left_count;
  logic [5:0]         left_theta;
  logic [5:0]         left_rho;
  logic [15:0]        right_count;
  logic [5:0]         right_theta;
  logic [5:0]         right_rho;
  logic signed [15:0] vanish_x;
  logic signed [15:0] vanish_y;
  logic signed [17:0] pitch;
  logic signed [17:0] roll;
  logic signed [17:0] pitch_rate;
  logic signed [17:0] roll_rate;
  logic [8:0][23:0]   homography;

  // EDGE RECEIVER
  ipm_edge_rx #(
    .THETA_LANES(THETA_LANES)
  ) edge_rx (
    .clk(clk),
    .rst_n(core_rst_n),
    .count_rst_n(axi_rst_n),
    .scan_en(scan_en),
    .edge_tdata(edge_tdata),
    .edge_tvalid(edge_tvalid),
    .edge_tuser(edge_tuser),
    .edge_tready(edge_tready),
    .rx_enable(rx_enable),
    .frame_open(frame_open),
    .tuser_starts_frame(tuser_starts_frame),
    .clear_busy(clear_busy),
    .reload_due(reload_due),
    .reload_ready(reload_ready),
    .vote_cx(vote_cfg.cx),
    .vote_cy(vote_cfg.cy),
    .vote_split(vote_cfg.split),
    .vote_row_top(vote_cfg.row_top),
    .vote_row_bottom(vote_cfg.row_bottom),
    .shadow_cx(shadow_cfg.cx),
    .shadow_cy(shadow_cfg.cy),
    .shadow_split(shadow_cfg.split),
    .shadow_row_top(shadow_cfg.row_top),
    .shadow_row_bottom(shadow_cfg.row_bottom),
    .beat_event(beat_event),
    .beat_user(beat_user),
    .beat_row(beat_row),
    .holdoff_count(holdoff_count),
    .holdoff_clear(holdoff_clear),
    .pix_valid(pix_valid),
    .pix_x(pix_x),
    .pix_y(pix_y),
    .pix_angle(pix_angle),
    .pix_weight(pix_weight),
    .pix_band(pix_band)
  );

  // FRAME SEQUENCER
  ipm_frame_ctrl frame_ctrl (
    .clk(clk),
    .rst_n(core_rst_n),
    .axi_rst_n(axi_rst_n),
    .scan_en(scan_en),
    .fab_rst_n(fab_rst_n),
    .cfg_req(cfg_req),
    .cfg_committed(cfg_committed),
    .cfg_ack(cfg_ack),
    .cfg_need(cfg_need),
    .shadow_cfg(shadow_cfg),
    .vote_cfg(vote_cfg),
    .frame_cfg(frame_cfg),
    .rx_enable(rx_enable),
    .frame_open(frame_open),
    .tuser_starts_frame(tuser_starts_frame),
    .clear_busy(clear_busy),
    .reload_due(reload_due),
    .reload_ready(reload_ready),
    .beat_event(beat_event),
    .beat_user(beat_user),
    .beat_row(beat_row),
    .pix_valid(pix_valid),
    .holdoff_count(holdoff_count),
    .holdoff_clear(holdoff_clear),
    .scan_start(scan_start),
    .scan_done(scan_done),
    .votes_busy(votes_busy),
    .peak_done(peak_done),
    .pose_start(pose_start),
    .pose_done(pose_done),
    .warp_start(warp_start),
    .warp_luma_base(warp_luma_base),
    .warp_luma_stride(warp_luma_stride),
    .warp_border(warp_border),
    .warp_view_width(warp_view_width),
    .warp_view_height(warp_view_height),
    .warp_busy(warp_busy),
    .fill_error(fill_error),
    .res_req(res_req),
    .res_ack(res_ack),
    .res_holdoff_count(res_holdoff_count),
    .res_skip_count(res_skip_count),
    .res_axi_error(res_axi_error)
  );

  // VOTE LANES AND ACCUMULATOR
  ipm_vote_array #(
    .THETA_LANES(THETA_LANES)
  ) vote_array (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .cfg(vote_cfg),
    .pix_valid(pix_valid),
    .pix_x(pix_x),
    .pix_y(pix_y),
    .pix_angle(pix_angle),
    .pix_weight(pix_weight),
    .pix_band(pix_band),
    .scan_start(scan_start),
    .scan_valid(scan_valid),
    .scan_addr(scan_addr),
    .scan_data(scan_data),
    .scan_done(scan_done),
    .votes_busy(votes_busy)
  );

  // PEAK FINDER
  ipm_peak_find peak_find (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .cfg(frame_cfg),
    .scan_valid(scan_valid),
    .scan_addr(scan_addr),
    .scan_data(scan_data),
    .peak_done(peak_done),
    .measured(measured),
    .left_found(left_found),
    .right_found(right_found),
    .left_count(left_count),
    .left_theta(left_theta),
    .left_rho(left_rho),
    .right_count(right_count),
    .right_theta(right_theta),
    .right_rho(right_rho),
    .vanish_x(vanish_x),
    .vanish_y(vanish_y)
  );

  // POSE ESTIMATOR
  ipm_pose_est pose_est (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .pose_start(pose_start),
    .measured(measured),
    .vanish_y(vanish_y),
    .left_theta(left_theta),
    .right_theta(right_theta),
    .cfg(frame_cfg),
    .pose_done(pose_done),
    .pitch(pitch),
    .roll(roll),
    .pitch_rate(pitch_rate),
    .roll_rate(roll_rate),
    .homography(homography)
  );

  // WARP ENGINE
  ipm_warp_engine warp_engine (
    .clk(clk),
    .core_rst_n(core_rst_n),
    .axi_rst_n(axi_rst_n),
    .scan_en(scan_en),
    .warp_start(warp_start),
    .homography(homography),
    .luma_base(warp_luma_base),
    .luma_stride(warp_luma_stride),
    .border(warp_border),
    .view_width(warp_view_width),
    .view_height(warp_view_height),
    .warp_busy(warp_busy),
    .fill_error(fill_error),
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
    .view_tready(view_tready)
  );

  // RESULT WORD
  always_comb begin
    res.pitch = pitch;
    res.roll = roll;
    res.pitch_rate = pitch_rate;
    res.roll_rate = roll_rate;
    res.vanish_x = vanish_x;
    res.vanish_y = vanish_y;
    res.measured = measured;
    res.left_found = left_found;
    res.right_found = right_found;
    res.left_count = left_count;
    res.left_theta = left_theta;
    res.left_rho = left_rho;
    res.right_count = right_count;
    res.right_theta = right_theta;
    res.right_rho = right_rho;
    res.homography = homography;
    res.axi_error = res_axi_error;
    res.holdoff_count = res_holdoff_count;
    res.skip_count = res_skip_count;
  end

  // REGISTERS
  ipm_ahb_regs ahb_regs (
    .hclk(hclk),
    .rst_n(fab_rst_n),
    .hresetn(hresetn),
    .scan_en(scan_en),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hresp(ahb_hresp),
    .irq(irq),
    .core_rst_n(core_rst_n),
    .cfg_req(cfg_req),
    .cfg_committed(cfg_committed),
    .cfg_ack(cfg_ack),
    .cfg_need(cfg_need),
    .res_req(res_req),
    .res(res),
    .res_ack(res_ack)
  );

endmodule
