`timescale 1ns/1ps

module ipm_tb_ahb_master
  import ipm_tb_pkg::*;
(
  input  logic hclk,
  input  logic hresetn,
  output logic ahb_hsel,
  output logic [11:0] ahb_haddr,
  output logic [1:0] ahb_htrans,
  output logic ahb_hwrite,
  output logic [2:0] ahb_hsize,
  output logic [31:0] ahb_hwdata,
  output logic ahb_hready,
  input  logic ahb_hreadyout,
  input  logic [31:0] ahb_hrdata,
  input  logic ahb_hresp
);

  localparam int WAIT_LIMIT = 4000;

  // The bench is the only master, so the slave's own ready is the bus ready.
  assign ahb_hready = ahb_hreadyout;

  // STATE
  bit aborted = 0;            // the last transfer met a fabric reset
  int transfer_total = 0;
  int size_turn = 0;
  int hclk_count = 0;

  initial begin
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hwdata = '0;
  end

  // IDLE BUS
  // Between transfers the bus shows IDLE with the slave selected and a write to CTRL pending in the address,
  // which an AHB slave must ignore.
  task automatic drive_idle();
    ahb_hsel = transfer_total[0];
    ahb_haddr = ADDR_CTRL;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b1;
  endtask

  // SINGLE TRANSFER
  // Drives at the falling edge of hclk. Every access is a word access, so hsize rotates through byte, half
  // word and word to show that the slave ignores it.
  task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                          output logic [31:0] read_data, output int waits);
    waits = 0;
    aborted = 0;
    read_data = '0;
    @(negedge hclk);

    // ADDRESS PHASE
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_hsize = 3'(size_turn % 3);
    size_turn++;
    while (!ahb_hreadyout && waits < WAIT_LIMIT && hresetn) begin
      @(negedge hclk);
      waits++;
    end
    if (!hresetn) begin
      aborted = 1;
      drive_idle();
      return;
    end
    @(negedge hclk);

    // DATA PHASE
    transfer_total++;
    drive_idle();
    ahb_hwdata = write ? write_data : 32'h5A5A_A5A5;
    while (!ahb_hreadyout && waits < WAIT_LIMIT && hresetn) begin
      @(negedge hclk);
      waits++;
    end
    if (!hresetn) begin
      aborted = 1;
      return;
    end
    if (waits >= WAIT_LIMIT)
      fail($sformatf("ahb_hreadyout held low for %0d cycles at address 0x%03h", waits, address));
    read_data = ahb_hrdata;
  endtask

  // RESPONSE CHECK
  always @(negedge hclk) begin
    hclk_count++;
    if (hclk_count > 4 && ahb_hresp !== 1'b0)
      fail("ahb_hresp is not OKAY");
  end

endmodule
