// Reset synchronizer: asynchronous assertion, two-flop synchronous release.
module ipm_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic sync_rst_n,
  output logic early_rst_n
);

  logic meta;
  logic release_n;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta <= 1'b0;
      release_n <= 1'b0;
    end else begin
      meta <= 1'b1;
      release_n <= meta;
    end
  end

  // Scan bypass: the pin drives the reset directly
  assign sync_rst_n = test_mode ? rst_n : release_n;

  // The first stage as a level, released one edge ahead. It can resolve late in the cycle after
  // the pin rises, so it may drive only logic that tolerates that, and never a reset.
  assign early_rst_n = meta;

endmodule
