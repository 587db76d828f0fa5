// Two-port 256 x 32 SRAM: port A reads, port B writes.
module ipm_sram_2p_256x32 (
  input  logic        clk,
  input  logic        read_enable,
  input  logic [7:0]  read_addr,
  output logic [31:0] read_data,
  input  logic        write_enable,
  input  logic [7:0]  write_addr,
  input  logic [31:0] write_data
);

  RM_IHPSG13_2P_256x32_c2_bm_bist macro (
    .A_CLK(clk),
    .A_MEN(read_enable),
    .A_WEN(1'b0),
    .A_REN(read_enable),
    .A_ADDR(read_addr),
    .A_DIN(32'h0),
    .A_DLY(1'b1),
    .A_DOUT(read_data),
    .A_BM(32'hFFFF_FFFF),
    .A_BIST_CLK(1'b0),
    .A_BIST_EN(1'b0),
    .A_BIST_MEN(1'b0),
    .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR(8'h0),
    .A_BIST_DIN(32'h0),
    .A_BIST_BM(32'h0),
    .B_CLK(clk),
    .B_MEN(write_enable),
    .B_WEN(write_enable),
    .B_REN(1'b0),
    .B_ADDR(write_addr),
    .B_DIN(write_data),
    .B_DLY(1'b1),
    .B_DOUT(),
    .B_BM(32'hFFFF_FFFF),
    .B_BIST_CLK(1'b0),
    .B_BIST_EN(1'b0),
    .B_BIST_MEN(1'b0),
    .B_BIST_WEN(1'b0),
    .B_BIST_REN(1'b0),
    .B_BIST_ADDR(8'h0),
    .B_BIST_DIN(32'h0),
    .B_BIST_BM(32'h0)
  );

  // SAME-WORD RULE
  // The macro does not resolve a read and a write of one word on the same edge; the bank drops the read.
  always_ff @(posedge clk) begin
    assert (!(read_enable && write_enable && (read_addr == write_addr)));
  end

endmodule
