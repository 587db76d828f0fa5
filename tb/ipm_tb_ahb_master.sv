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
  localparam int HELD_EDGES = 3;              // edges after the hresetn release whose address phase is held
  localparam int RESET_WAIT_LIMIT = 4;        // hclk cycles an access in reset may wait before it is judged stuck

  // The bench is the only master, so the slave's own ready is the bus ready.
  assign ahb_hready = ahb_hreadyout;

  // STATE
  bit aborted = 0;            // the last transfer met a fabric reset
  bit in_reset = 0;           // the next transfer is made while hresetn is asserted
  int transfer_total = 0;
  int size_turn = 0;
  int hclk_count = 0;
  int release_edge = 0;       // hclk rising edges since hresetn rose, saturating
  int address_edge = 0;       // release edge that took the last address phase
  int address_waits = 0;
  int data_waits = 0;
  bit reset_ready_failed = 0;

  always @(posedge hclk or negedge hresetn) begin
    if (!hresetn)
      release_edge <= 0;
    else if (release_edge < HELD_EDGES + 2)
      release_edge <= release_edge + 1;
  end

  initial begin
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hwdata = '0;
  end

  function automatic string access_name(bit write);
    if (write)
      return "write";
    return "read";
  endfunction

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
    address_waits = 0;
    data_waits = 0;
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
    while (!ahb_hreadyout && address_waits < WAIT_LIMIT && hresetn) begin
      @(negedge hclk);
      address_waits++;
    end
    if (!hresetn && !in_reset) begin
      aborted = 1;
      drive_idle();
      return;
    end
    address_edge = hresetn ? release_edge + 1 : 0;
    @(negedge hclk);

    // DATA PHASE
    transfer_total++;
    drive_idle();
    ahb_hwdata = write ? write_data : 32'h5A5A_A5A5;
    while (!ahb_hreadyout && data_waits < (in_reset ? RESET_WAIT_LIMIT : WAIT_LIMIT) && (hresetn || in_reset)) begin
      @(negedge hclk);
      data_waits++;
    end
    waits = address_waits + data_waits;
    if (in_reset) begin
      in_reset = 0;
      read_data = ahb_hrdata;
      return;
    end
    if (!hresetn) begin
      aborted = 1;
      return;
    end
    if (waits >= WAIT_LIMIT)
      fail($sformatf("ahb_hreadyout held low for %0d cycles at address 0x%03h", waits, address));
    read_data = ahb_hrdata;
    check_waits(write, address);
  endtask

  // WAIT STATES
  // A read waits one cycle and a write none. An address phase taken on one of the first three edges after
  // hresetn rises is held until the fourth edge, which adds the edges left to it. A write to CTRL or to a
  // configuration register may wait longer for a configuration handshake.
  function automatic void check_waits(bit write, logic [11:0] address);
    int held;
    int expected;
    bit handshake;
    string where;
    string bound;
    held = (address_edge >= 1 && address_edge <= HELD_EDGES) ? HELD_EDGES + 1 - address_edge : 0;
    expected = held + (write ? 0 : 1);
    handshake = write && (address == ADDR_CTRL
                          || (address >= ADDR_CONFIG && address < ADDR_CONFIG + 12'(4 * CONFIG_REGISTERS)));
    where = "";
    if (held > 0)
      where = $sformatf(" with its address phase on hclk edge %0d after the hresetn release", address_edge);
    bound = "";
    if (handshake)
      bound = "at least ";
    if (address_waits != 0)
      fail($sformatf("address phase of the %s of 0x%03h waited %0d cycles behind an idle bus",
                     access_name(write), address, address_waits));
    if (data_waits < expected || (!handshake && data_waits != expected))
      fail($sformatf("%s of 0x%03h%s took %0d wait states, expected %s%0d", access_name(write), address, where,
                     data_waits, bound, expected));
  endfunction

  // RESPONSE CHECK
  always @(negedge hclk) begin
    hclk_count++;
    if (hclk_count > 4 && ahb_hresp !== 1'b0)
      fail("ahb_hresp is not OKAY");
  end

  // RESET LEVELS
  // Every slave drives HREADYOUT high while HRESETn is low (AMBA 3 AHB-Lite Protocol Specification, Reset),
  // and this one reads 0. One failure is reported per reset.
  always @(posedge hclk) begin
    if (hresetn) begin
      reset_ready_failed = 0;
    end else if ((ahb_hreadyout !== 1'b1 || ahb_hrdata !== '0) && !reset_ready_failed) begin
      reset_ready_failed = 1;
      fail($sformatf("ahb_hreadyout is %b and ahb_hrdata 0x%08h on an hclk edge while hresetn is asserted",
                     ahb_hreadyout, ahb_hrdata));
    end
  end

endmodule
