// Clock gate on the kit's latch-based gating cell.
module ipm_clock_gate (
  input  logic clk,
  input  logic rst_n,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // The clock runs while reset is asserted, so that every flop behind the gate sees its reset
  sg13g2_slgcp_1 gate_cell (
    .GATE(enable || !rst_n),
    .SCE(test_enable),
    .CLK(clk),
    .GCLK(gated_clk)
  );

endmodule
