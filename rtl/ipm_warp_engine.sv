// Warp engine: coordinate generator, tile cache and bilinear output under one clock gate.
module ipm_warp_engine (
  input  logic             clk,
  input  logic             core_rst_n,
  input  logic             axi_rst_n,
  input  logic             scan_en,

  // CONTROL
  input  logic             warp_start,
  input  logic [8:0][23:0] homography,    // h00 .. h22 at index 0 .. 8
  input  logic [26:0]      luma_base,     // byte address bits [31:5]
  input  logic [10:0]      luma_stride,   // byte stride bits [15:5]
  input  logic [7:0]       border,
  input  logic [9:0]       view_width,
  input  logic [8:0]       view_height,
  output logic             warp_busy,
  output logic             fill_error,

  // FRAME MEMORY READ
  output logic [1:0]       axi_arid,
  output logic [31:0]      axi_araddr,
  output logic [7:0]       axi_arlen,
  output logic [2:0]       axi_arsize,
  output logic [1:0]       axi_arburst,
  output logic             axi_arvalid,
  input  logic             axi_arready,
  input  logic [1:0]       axi_rid,
  input  logic [63:0]      axi_rdata,
  input  logic [1:0]       axi_rresp,
  input  logic             axi_rlast,
  input  logic             axi_rvalid,
  output logic             axi_rready,

  // TOP VIEW
  output logic [7:0]       view_tdata,
  output logic             view_tvalid,
  output logic             view_tuser,
  output logic             view_tlast,
  input  logic             view_tready
);

  localparam int LOOKAHEAD = 28;
  localparam int OUTPUT_DEPTH = 16;

  // CLOCK GATE
  // The fill side keeps the clock while it drains reads after a core reset
  logic gated_clk;
  logic fill_active;
  logic unit_enable;
  logic unit_rst_n;
  logic unit_open;   // cycles in which the unit gate passes the clock, scan shift aside

  assign unit_enable = warp_start || warp_busy || fill_active;
  assign unit_rst_n = core_rst_n && axi_rst_n;
  assign unit_open = unit_enable || !unit_rst_n;

  ipm_clock_gate clock_gate (
    .clk(clk),
    .rst_n(unit_rst_n),
    .enable(unit_enable),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  // WARP START
  // The units take their configuration while warp_busy is low and begin one cycle after the
  // accepted request, so no unit sees warp_start through logic. A request while a warp runs is
  // ignored; the frame sequencer skips that warp.
  logic start;

  always_ff @(posedge gated_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      start <= 1'b0;
    end else begin
      start <= warp_start && !warp_busy;
    end
  end

  // COORDINATES
  logic        coord_valid;
  logic        coord_border;
  logic [10:0] coord_xi;
  logic [10:0] coord_yi;
  logic [5:0]  coord_fx;
  logic [5:0]  coord_fy;
  logic        coord_credit;

  ipm_warp_coord #(
    .CREDITS(LOOKAHEAD)
  ) coord (
    .clk(gated_clk),
    .free_clk(clk),
    .unit_open(unit_open),
    .test_enable(scan_en),
    .rst_n(core_rst_n),
    .start(start),
    .busy(warp_busy),
    .homography(homography),
    .view_width(view_width),
    .view_height(view_height),
    .credit_return(coord_credit),
    .coord_valid(coord_valid),
    .coord_border(coord_border),
    .coord_xi(coord_xi),
    .coord_yi(coord_yi),
    .coord_fx(coord_fx),
    .coord_fy(coord_fy)
  );

  // TILE CACHE
  logic                read_valid;
  logic                read_border;
  logic [3:0][63:0]    read_data;
  logic [3:0]          read_error;
  logic [1:0][7:0]     read_near;
  logic [1:0][7:0]     read_far;
  logic                read_y;
  logic [5:0]          read_fx;
  logic [5:0]          read_fy;
  logic                output_credit;

  ipm_tile_cache #(
    .LOOKAHEAD(LOOKAHEAD),
    .OUTPUT_CREDITS(OUTPUT_DEPTH)
  ) cache (
    .clk(gated_clk),
    .free_clk(clk),
    .unit_open(unit_open),
    .test_enable(scan_en),
    .core_rst_n(core_rst_n),
    .axi_rst_n(axi_rst_n),
    .start(start),
    .busy(warp_busy),
    .luma_base(luma_base),
    .luma_stride(luma_stride),
    .fill_error(fill_error),
    .fill_active(fill_active),
    .coord_valid(coord_valid),
    .coord_border(coord_border),
    .coord_xi(coord_xi),
    .coord_yi(coord_yi),
    .coord_fx(coord_fx),
    .coord_fy(coord_fy),
    .coord_credit(coord_credit),
    .read_valid(read_valid),
    .read_border(read_border),
    .read_data(read_data),
    .read_error(read_error),
    .read_near(read_near),
    .read_far(read_far),
    .read_y(read_y),
    .read_fx(read_fx),
    .read_fy(read_fy),
    .output_credit(output_credit),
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

  // BLEND AND VIEW STREAM
  ipm_bilinear #(
    .OUTPUT_DEPTH(OUTPUT_DEPTH)
  ) blend (
    .clk(gated_clk),
    .free_clk(clk),
    .unit_open(unit_open),
    .test_enable(scan_en),
    .rst_n(core_rst_n),
    .warp_start(warp_start),
    .border(border),
    .view_width(view_width),
    .view_height(view_height),
    .busy(warp_busy),
    .read_valid(read_valid),
    .read_border(read_border),
    .read_data(read_data),
    .read_error(read_error),
    .read_near(read_near),
    .read_far(read_far),
    .read_y(read_y),
    .read_fx(read_fx),
    .read_fy(read_fy),
    .output_credit(output_credit),
    .view_tdata(view_tdata),
    .view_tvalid(view_tvalid),
    .view_tuser(view_tuser),
    .view_tlast(view_tlast),
    .view_tready(view_tready)
  );

endmodule
