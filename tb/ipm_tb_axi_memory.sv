`timescale 1ns/1ps

module ipm_tb_axi_memory
  import ipm_tb_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic hresetn,
  input  logic [1:0] axi_arid,
  input  logic [31:0] axi_araddr,
  input  logic [7:0] axi_arlen,
  input  logic [2:0] axi_arsize,
  input  logic [1:0] axi_arburst,
  input  logic axi_arvalid,
  output logic axi_arready,
  output logic [1:0] axi_rid,
  output logic [63:0] axi_rdata,
  output logic [1:0] axi_rresp,
  output logic axi_rlast,
  output logic axi_rvalid,
  input  logic axi_rready
);

  localparam int QUEUE_DEPTH = 256;
  localparam int BEATS_PER_BURST = 4;
  localparam int OPEN_TILE_LIMIT = 8;
  localparam int FRAME_COLUMNS = 1920;
  localparam int TILE_END_PAUSE = 40;

  // SETTINGS FROM THE TESTBENCH
  int latency = 100;
  int arready_pattern = 0;      // 0 always ready, 1 ready three cycles in four
  int rvalid_pattern = 0;       // 0 a beat every cycle, 1 a gap after some beats, 2 also a pause before a tile's last beat
  logic [31:0] slverr_low = '1;     // a beat whose first byte is in low .. high answers SLVERR
  logic [31:0] slverr_high = '0;
  logic [31:0] decerr_low = '1;     // and DECERR in this window
  logic [31:0] decerr_high = '0;
  bit keep_through_reset = 0;   // the queue outlives a reset of both pins, as a memory path left running

  // BURST QUEUE
  logic [31:0] burst_address [QUEUE_DEPTH];
  int burst_due [QUEUE_DEPTH];
  int burst_tag [QUEUE_DEPTH];
  bit burst_before_reset [QUEUE_DEPTH];
  int queue_head = 0;
  int queue_count = 0;
  int beat = 0;
  int stale_count = 0;          // queued bursts issued before the last reset of both pins

  // OPEN TILE FILLS
  int open_buffer [OPEN_TILE_LIMIT];
  int open_column [OPEN_TILE_LIMIT];
  int open_next_row [OPEN_TILE_LIMIT];
  bit open_used [OPEN_TILE_LIMIT];

  // COUNTS
  int cycle = 0;
  int address_total = 0;
  int error_beats = 0;
  int tile_total = 0;
  int stale_beats = 0;
  int buffer_reads [MAX_BUFFERS];

  // HANDSHAKE STATE
  bit read_pending = 0;
  bit address_waiting = 0;
  logic [31:0] waiting_address = '0;
  bit rst_n_before = 0;
  bit port_defined = 0;      // set by the testbench once the port's outputs read their reset values
  int pattern_state = 1;
  int pause_left = 0;
  bit pause_done = 0;

  initial begin
    axi_arready = 1'b0;
    axi_rid = 2'b00;
    axi_rdata = '0;
    axi_rresp = 2'b00;
    axi_rlast = 1'b0;
    axi_rvalid = 1'b0;
    for (int i = 0; i < OPEN_TILE_LIMIT; i++)
      open_used[i] = 0;
    for (int i = 0; i < MAX_BUFFERS; i++)
      buffer_reads[i] = 0;
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  function automatic int step_pattern();
    pattern_state = (pattern_state * 1103515245 + 12345) & 32'h7FFF_FFFF;
    return (pattern_state >> 16) & 3;
  endfunction

  function automatic logic [63:0] beat_data(logic [31:0] address, int tag);
    logic [63:0] data;
    for (int i = 0; i < 8; i++)
      data[8 * i +: 8] = luma(address + 32'(i), tag);
    return data;
  endfunction

  function automatic logic [1:0] beat_response(logic [31:0] address);
    if (address >= slverr_low && address <= slverr_high)
      return 2'b10;
    if (address >= decerr_low && address <= decerr_high)
      return 2'b11;
    return 2'b00;
  endfunction

  // Drops open tile fills; the tile cache abandons them at a core reset.
  function automatic void forget_tiles();
    for (int i = 0; i < OPEN_TILE_LIMIT; i++)
      open_used[i] = 0;
  endfunction

  // Marks every queued burst as issued before a core reset.
  function automatic void mark_reset();
    for (int i = 0; i < queue_count; i++)
      burst_before_reset[(queue_head + i) % QUEUE_DEPTH] = 1;
    forget_tiles();
  endfunction

  function automatic bit drained();
    for (int i = 0; i < queue_count; i++)
      if (burst_before_reset[(queue_head + i) % QUEUE_DEPTH])
        return 0;
    return 1;
  endfunction

  // The last beat of a tile fill is the last beat of the burst that reads the tile's eighth row.
  function automatic bit tile_end_beat(logic [31:0] address);
    int buffer;
    buffer = find_buffer(address);
    if (buffer < 0 || beat != BEATS_PER_BURST - 1)
      return 0;
    return (int'(address - buffer_base[buffer]) / int'(buffer_stride[buffer])) % 8 == 7;
  endfunction

  function automatic bit beat_paused(logic [31:0] address);
    if (rvalid_pattern != 2 || !tile_end_beat(address)) begin
      pause_done = 0;
      return 0;
    end
    if (!pause_done) begin
      pause_done = 1;
      pause_left = TILE_END_PAUSE;
    end
    if (pause_left == 0)
      return 0;
    pause_left--;
    return 1;
  endfunction

  // ADDRESS CHECKS
  function automatic void check_address(logic [31:0] address);
    int buffer;
    int offset;
    int row;
    int column;
    bit matched;
    if (axi_arid !== 2'd0 || axi_arlen !== 8'd3 || axi_arsize !== 3'd3 || axi_arburst !== 2'd1)
      fail($sformatf("read address 0x%08h with id %0d, len %0d, size %0d, burst %0d", address, axi_arid,
                     axi_arlen, axi_arsize, axi_arburst));
    if (address[4:0] != 5'd0)
      fail($sformatf("read address 0x%08h is not 32-byte aligned", address));
    buffer = find_buffer(address);
    if (buffer < 0) begin
      fail($sformatf("read address 0x%08h is outside every luma buffer", address));
      return;
    end
    buffer_reads[buffer]++;
    offset = int'(address - buffer_base[buffer]);
    row = offset / int'(buffer_stride[buffer]);
    column = offset % int'(buffer_stride[buffer]);
    if (column >= FRAME_COLUMNS || row >= FRAME_ROWS)
      fail($sformatf("read address 0x%08h is row %0d column %0d, outside the frame", address, row, column));

    // A tile fill is eight bursts, one per tile row, in row order.
    matched = 0;
    for (int i = 0; i < OPEN_TILE_LIMIT && !matched; i++) begin
      if (open_used[i] && open_buffer[i] == buffer && open_column[i] == column && open_next_row[i] == row) begin
        matched = 1;
        open_next_row[i]++;
        if (open_next_row[i] % 8 == 0)
          open_used[i] = 0;
      end
    end
    if (!matched) begin
      if (row % 8 != 0) begin
        fail($sformatf("read of row %0d column %0d does not follow its tile's previous row", row, column));
      end else begin
        for (int i = 0; i < OPEN_TILE_LIMIT && !matched; i++) begin
          if (!open_used[i]) begin
            matched = 1;
            open_used[i] = 1;
            open_buffer[i] = buffer;
            open_column[i] = column;
            open_next_row[i] = row + 1;
            tile_total++;
          end
        end
        if (!matched)
          fail("more than eight tile fills open at once");
      end
    end
  endfunction

  // CHANNELS
  // Outputs change and handshakes are judged at the falling edge of clk.
  always @(negedge clk) begin
    int slot;
    int buffer;

    // R handshake at the rising edge just passed
    if (read_pending) begin
      if (axi_rresp != 2'b00)
        error_beats++;
      if (stale_count > 0)
        stale_beats++;
      beat++;
      if (beat == BEATS_PER_BURST) begin
        beat = 0;
        queue_head = (queue_head + 1) % QUEUE_DEPTH;
        queue_count--;
        if (stale_count > 0)
          stale_count--;
      end
      axi_rvalid = 1'b0;
    end

    // Both resets together clear the memory path, as the chip's reset does, unless it is kept running.
    // A kept queue is no longer outstanding at the port, and its beats wait for the release.
    if (!rst_n && !hresetn) begin
      if (keep_through_reset) begin
        stale_count = queue_count;
      end else begin
        queue_count = 0;
        beat = 0;
        axi_rvalid = 1'b0;
      end
      address_waiting = 0;
      forget_tiles();
    end

    // AR channel
    // At power-up the port's outputs are undefined until clk has run two edges with both resets asserted
    // (interface, Resets), so no address is taken or judged before the testbench has seen them defined.
    if (address_waiting && (axi_arvalid !== 1'b1 || axi_araddr !== waiting_address))
      fail("axi_arvalid or axi_araddr changed before the address was accepted");
    if (port_defined && axi_arvalid === 1'b1 && !address_waiting && !rst_n && !rst_n_before)
      fail("read address offered while rst_n is asserted");
    axi_arready = (arready_pattern == 0) ? 1'b1 : (step_pattern() != 0);
    if (!port_defined) begin
      address_waiting = 0;
    end else if (axi_arvalid === 1'b1 && axi_arready) begin
      address_total++;
      check_address(axi_araddr);
      if (queue_count == QUEUE_DEPTH) begin
        fail("more than 256 bursts outstanding");
      end else begin
        slot = (queue_head + queue_count) % QUEUE_DEPTH;
        buffer = find_buffer(axi_araddr);
        burst_address[slot] = axi_araddr;
        burst_due[slot] = cycle + 1 + latency;
        burst_tag[slot] = (buffer >= 0) ? buffer_tag[buffer] : 0;
        burst_before_reset[slot] = 0;
        queue_count++;
      end
      address_waiting = 0;
    end else begin
      address_waiting = (axi_arvalid === 1'b1);
      waiting_address = axi_araddr;
    end

    // R channel
    if (!axi_rvalid && queue_count > 0 && burst_due[queue_head] <= cycle + 1 && !beat_paused(burst_address[queue_head])
        && (rst_n || hresetn) && (rvalid_pattern == 0 || step_pattern() != 0)) begin
      slot = queue_head;
      axi_rvalid = 1'b1;
      axi_rdata = beat_data(burst_address[slot] + 32'(8 * beat), burst_tag[slot]);
      axi_rresp = beat_response(burst_address[slot] + 32'(8 * beat));
      if (axi_rresp != 2'b00)
        axi_rdata = 64'hDEAD_BEEF_0BAD_F00D;
      axi_rlast = (beat == BEATS_PER_BURST - 1);
    end
    if (axi_rvalid && axi_rready !== 1'b1)
      fail("axi_rready low with a read beat waiting");
    else if (queue_count > stale_count && axi_rready !== 1'b1)
      fail($sformatf("axi_rready low with %0d bursts outstanding", queue_count - stale_count));
    read_pending = axi_rvalid && (axi_rready === 1'b1);
    rst_n_before = rst_n;
  end

endmodule
