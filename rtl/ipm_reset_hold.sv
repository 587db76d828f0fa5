// Reset hold: high once a reset pin has been low for two clock edges, low as soon as it rises.
module ipm_reset_hold (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic held
);

  logic       clear_n;
  logic [1:0] low;

  // The flops clear while the pin is high. In test mode they are left to the scan chain, and the
  // pin drives the output.
  assign clear_n = ~rst_n | test_mode;

  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      low <= 2'b00;
    end else begin
      low <= {low[0], 1'b1};
    end
  end

  assign held = test_mode ? ~rst_n : low[1];

endmodule
