// Tile cache: tag lookahead, AXI tile fills and the four interleaved banks.
module ipm_tile_cache #(
  parameter int LOOKAHEAD = 24,
  parameter int OUTPUT_CREDITS = 16
) (
  input  logic              clk,
  input  logic              core_rst_n,
  input  logic              axi_rst_n,

  // CONTROL
  input  logic              warp_start,
  input  logic [26:0]       luma_base,
  input  logic [10:0]       luma_stride,
  output logic              fill_error,
  output logic              fill_active,

  // COORDINATES IN
  input  logic              coord_valid,
  input  logic              coord_border,
  input  logic [10:0]       coord_xi,
  input  logic [10:0]       coord_yi,
  input  logic [5:0]        coord_fx,
  input  logic [5:0]        coord_fy,
  output logic              coord_credit,

  // BANK READ OUT
  output logic              read_valid,
  output logic              read_border,
  output logic [3:0][63:0]  read_data,      // bank {y[0], x[3]}
  output logic [3:0]        read_error,     // footprint position {dy, dx} lies in a tile that saw an error
  output logic [3:0]        read_x,         // xi[3:0]
  output logic              read_y,         // yi[0]
  output logic [5:0]        read_fx,
  output logic [5:0]        read_fy,
  input  logic              output_credit,  // one output queue entry freed

  // FRAME MEMORY READ
  output logic [1:0]        axi_arid,
  output logic [31:0]       axi_araddr,
  output logic [7:0]        axi_arlen,
  output logic [2:0]        axi_arsize,
  output logic [1:0]        axi_arburst,
  output logic              axi_arvalid,
  input  logic              axi_arready,
  input  logic [1:0]        axi_rid,
  input  logic [63:0]       axi_rdata,
  input  logic [1:0]        axi_rresp,
  input  logic              axi_rlast,
  input  logic              axi_rvalid,
  output logic              axi_rready
);

  localparam int SLOTS = 32;
  localparam int FILLS = 4;
  localparam int INDEX_BITS = $clog2(LOOKAHEAD);
  localparam int COUNT_BITS = INDEX_BITS + 1;
  localparam int FILL_BITS = $clog2(FILLS) + 1;
  localparam int CREDIT_BITS = $clog2(OUTPUT_CREDITS + 1);

  typedef struct packed {
    logic        border;
    logic [10:0] xi;
    logic [10:0] yi;
    logic [5:0]  fx;
    logic [5:0]  fy;
  } entry_t;

  // Queue counts are {wrap, index} with the index modulo the queue depth
  function automatic logic [COUNT_BITS-1:0] next_count(input logic [COUNT_BITS-1:0] count);
    if (count[INDEX_BITS-1:0] == INDEX_BITS'(LOOKAHEAD - 1)) begin
      next_count = {!count[COUNT_BITS-1], INDEX_BITS'(0)};
    end else begin
      next_count = count + 1'b1;
    end
  endfunction

  // LATCHED CONFIGURATION
  logic [26:0] base;
  logic [10:0] stride;

  always_ff @(posedge clk) begin
    if (warp_start) begin
      base <= luma_base;
      stride <= luma_stride;
    end
  end

  // LOOKAHEAD QUEUE
  entry_t                queue [LOOKAHEAD];
  logic [COUNT_BITS-1:0] write_count;   // entries written
  logic [COUNT_BITS-1:0] tag_count;     // entries taken into the tag check
  logic [COUNT_BITS-1:0] check_count;   // entries checked, sequence number of the pixel in the tag check
  logic [COUNT_BITS-1:0] issue_count;   // entries taken into the issue stage
  logic [COUNT_BITS-1:0] fire_count;    // entries sent to the banks, sequence number of the pixel in issue

  always_ff @(posedge clk) begin
    if (coord_valid) begin
      queue[write_count[INDEX_BITS-1:0]] <= '{coord_border, coord_xi, coord_yi, coord_fx, coord_fy};
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      write_count <= '0;
    end else if (coord_valid) begin
      write_count <= next_count(write_count);
    end
  end

  // SLOT STATE
  logic [SLOTS-1:0]      slot_valid;    // tag holds an allocated tile
  logic [SLOTS-1:0]      slot_filled;
  logic [SLOTS-1:0]      slot_error;
  logic [SLOTS-1:0]      slot_live;     // a checked pixel that still has to read the slot
  logic [8:0]            slot_tag [SLOTS];
  logic [COUNT_BITS-1:0] slot_last [SLOTS];

  // WARP START
  // Slots are invalidated only once the previous fills have landed, so no late fill writes a reused slot
  logic start_pending;
  logic fill_idle;
  logic invalidate;

  assign invalidate = start_pending && fill_idle;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      start_pending <= 1'b0;
    end else if (warp_start) begin
      start_pending <= 1'b1;
    end else if (invalidate) begin
      start_pending <= 1'b0;
    end
  end

  // TAG CHECK REGISTER
  logic        check_valid;
  logic        check_border;
  logic [5:0]  check_tx [2];
  logic [7:0]  check_ty [2];
  logic        check_done;
  logic        load_check;
  entry_t      tag_entry;
  logic [10:0] tag_x_next;
  logic [10:0] tag_y_next;

  assign tag_entry = queue[tag_count[INDEX_BITS-1:0]];
  assign tag_x_next = tag_entry.xi + 11'd1;
  assign tag_y_next = tag_entry.yi + 11'd1;
  assign load_check = (tag_count != write_count) && (!check_valid || check_done);

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      check_valid <= 1'b0;
      tag_count <= '0;
    end else if (load_check) begin
      check_valid <= 1'b1;
      tag_count <= next_count(tag_count);
    end else if (check_done) begin
      check_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load_check) begin
      check_border <= tag_entry.border;
      check_tx[0] <= tag_entry.xi[10:5];
      check_tx[1] <= tag_x_next[10:5];
      check_ty[0] <= tag_entry.yi[10:3];
      check_ty[1] <= tag_y_next[10:3];
    end
  end

  // TAG LOOKUP
  // Slot {ty[0], tx[3:0]} keeps a window of 16 x 2 tiles, and the four tiles of a footprint never share a slot
  logic [4:0] position_slot [4];
  logic [8:0] position_tag [4];
  logic [3:0] present;
  logic [1:0] miss_position;
  logic [4:0] allocate_slot;
  logic [8:0] allocate_tag;
  logic [5:0] allocate_tx;
  logic [7:0] allocate_ty;
  logic       all_present;
  logic       allocate;
  logic       fill_ready;

  for (genvar j = 0; j < 4; j++) begin : g_position
    assign position_slot[j] = {check_ty[j / 2][0], check_tx[j % 2][3:0]};
    assign position_tag[j] = {check_tx[j % 2][5:4], check_ty[j / 2][7:1]};
    assign present[j] = slot_valid[position_slot[j]] && (slot_tag[position_slot[j]] == position_tag[j]);
  end

  always_comb begin
    miss_position = 2'd0;
    for (int j = 3; j >= 0; j--) begin
      if (!present[j]) begin
        miss_position = 2'(j);
      end
    end
  end

  assign allocate_slot = position_slot[miss_position];
  assign allocate_tag = position_tag[miss_position];
  assign allocate_tx = check_tx[miss_position[0]];
  assign allocate_ty = check_ty[miss_position[1]];
  assign all_present = check_border || (&present);
  assign allocate = check_valid && !start_pending && !all_present && !slot_live[allocate_slot] && fill_ready;
  assign check_done = check_valid && !start_pending && all_present;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      check_count <= '0;
    end else if (check_done) begin
      check_count <= next_count(check_count);
    end
  end

  // ISSUE REGISTER
  logic        issue_valid;
  logic        issue_border;
  logic [4:0]  issue_slot [4];
  logic [7:0]  issue_address [4];
  logic [3:0]  issue_needed;
  logic [3:0]  issue_x;
  logic        issue_y;
  logic [5:0]  issue_fx;
  logic [5:0]  issue_fy;
  logic        load_issue;
  logic        fire;
  entry_t      issue_entry;
  logic [8:0]  issue_x_next;
  logic [3:0]  issue_y_next;

  assign issue_entry = queue[issue_count[INDEX_BITS-1:0]];
  assign issue_x_next = issue_entry.xi[8:0] + 9'd1;
  assign issue_y_next = issue_entry.yi[3:0] + 4'd1;
  assign load_issue = (issue_count != check_count) && (!issue_valid || fire);

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      issue_valid <= 1'b0;
      issue_count <= '0;
      coord_credit <= 1'b0;
    end else begin
      coord_credit <= load_issue;
      if (load_issue) begin
        issue_valid <= 1'b1;
        issue_count <= next_count(issue_count);
      end else if (fire) begin
        issue_valid <= 1'b0;
      end
    end
  end

  // Bank {c, d} reads row yi or yi+1 by c, and word xi or xi+1 by d; the second word only at xi[2:0] = 7
  logic [7:0] bank_request_address [4];
  logic [3:0] bank_request_needed;

  for (genvar b = 0; b < 4; b++) begin : g_request
    logic [3:1] row;
    logic [8:4] word;
    assign row = ((b / 2) == int'(issue_entry.yi[0])) ? issue_entry.yi[3:1] : issue_y_next[3:1];
    assign word = ((b % 2) == int'(issue_entry.xi[3])) ? issue_entry.xi[8:4] : issue_x_next[8:4];
    assign bank_request_address[b] = {row[3], word[8:5], row[2:1], word[4]};
    assign bank_request_needed[b] = !issue_entry.border && (((b % 2) == int'(issue_entry.xi[3])) || (&issue_entry.xi[2:0]));
  end

  always_ff @(posedge clk) begin
    if (load_issue) begin
      issue_border <= issue_entry.border;
      issue_x <= issue_entry.xi[3:0];
      issue_y <= issue_entry.yi[0];
      issue_fx <= issue_entry.fx;
      issue_fy <= issue_entry.fy;
      issue_slot[0] <= {issue_entry.yi[3], issue_entry.xi[8:5]};
      issue_slot[1] <= {issue_entry.yi[3], issue_x_next[8:5]};
      issue_slot[2] <= {issue_y_next[3], issue_entry.xi[8:5]};
      issue_slot[3] <= {issue_y_next[3], issue_x_next[8:5]};
      for (int b = 0; b < 4; b++) begin
        issue_address[b] <= bank_request_address[b];
      end
      issue_needed <= bank_request_needed;
    end
  end

  // ISSUE
  logic [CREDIT_BITS-1:0] output_credits;
  logic                   issue_filled;
  logic [3:0]             write_mask;
  logic [7:0]             write_address;
  logic [63:0]            write_data;

  assign issue_filled = slot_filled[issue_slot[0]] && slot_filled[issue_slot[1]]
                     && slot_filled[issue_slot[2]] && slot_filled[issue_slot[3]];
  assign fire = issue_valid && (issue_border || issue_filled) && (output_credits != '0)
             && !(|(write_mask & issue_needed));

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      output_credits <= CREDIT_BITS'(OUTPUT_CREDITS);
      fire_count <= '0;
    end else begin
      output_credits <= output_credits + CREDIT_BITS'(output_credit) - CREDIT_BITS'(fire);
      if (fire) begin
        fire_count <= next_count(fire_count);
      end
    end
  end

  // SLOT UPDATES
  logic       fill_done;
  logic [4:0] fill_done_slot;
  logic       fill_done_error;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      slot_valid <= '0;
      slot_filled <= '0;
      slot_error <= '0;
      slot_live <= '0;
    end else begin
      for (int k = 0; k < SLOTS; k++) begin
        if (fill_done && (fill_done_slot == 5'(k))) begin
          slot_filled[k] <= 1'b1;
          slot_error[k] <= fill_done_error;
        end
        if (allocate && (allocate_slot == 5'(k))) begin
          slot_valid[k] <= 1'b1;
          slot_filled[k] <= 1'b0;
          slot_error[k] <= 1'b0;
        end
        if (invalidate) begin
          slot_valid[k] <= 1'b0;
        end

        // The newest user of a slot wins over the retirement of an older one
        if (check_done && !check_border && ((position_slot[0] == 5'(k)) || (position_slot[1] == 5'(k))
                                         || (position_slot[2] == 5'(k)) || (position_slot[3] == 5'(k)))) begin
          slot_live[k] <= 1'b1;
        end else if (fire && (slot_last[k] == fire_count)) begin
          slot_live[k] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < SLOTS; k++) begin
      if (allocate && (allocate_slot == 5'(k))) begin
        slot_tag[k] <= allocate_tag;
      end
      if (check_done && !check_border && ((position_slot[0] == 5'(k)) || (position_slot[1] == 5'(k))
                                       || (position_slot[2] == 5'(k)) || (position_slot[3] == 5'(k)))) begin
        slot_last[k] <= check_count;
      end
    end
  end

  // BANK PORTS
  // Fill writes take the bank cycle; a read waits while any bank it needs is written
  logic [3:0]  bank_enable;
  logic [3:0]  bank_write;
  logic [7:0]  bank_address [4];
  logic [63:0] bank_write_data;
  logic [63:0] bank_read_data [4];

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      bank_enable <= '0;
      bank_write <= '0;
    end else begin
      bank_enable <= write_mask | ({4{fire}} & issue_needed);
      bank_write <= write_mask;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      bank_address[b] <= write_mask[b] ? write_address : issue_address[b];
    end
    if (|write_mask) begin
      bank_write_data <= write_data;
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_bank
    ipm_sram_1p_256x64 bank (
      .clk(clk),
      .enable(bank_enable[b]),
      .write(bank_write[b]),
      .address(bank_address[b]),
      .write_data(bank_write_data),
      .read_data(bank_read_data[b])
    );
  end

  // READ PIPELINE
  logic       address_valid;
  logic       address_border;
  logic [3:0] address_error;
  logic [3:0] address_x;
  logic       address_y;
  logic [5:0] address_fx;
  logic [5:0] address_fy;
  logic       access_valid;
  logic       access_border;
  logic [3:0] access_error;
  logic [3:0] access_x;
  logic       access_y;
  logic [5:0] access_fx;
  logic [5:0] access_fy;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      address_valid <= 1'b0;
      access_valid <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      address_valid <= fire;
      access_valid <= address_valid;
      read_valid <= access_valid;
    end
  end

  always_ff @(posedge clk) begin
    address_border <= issue_border;
    for (int j = 0; j < 4; j++) begin
      address_error[j] <= slot_error[issue_slot[j]];
    end
    address_x <= issue_x;
    address_y <= issue_y;
    address_fx <= issue_fx;
    address_fy <= issue_fy;

    access_border <= address_border;
    access_error <= address_error;
    access_x <= address_x;
    access_y <= address_y;
    access_fx <= address_fx;
    access_fy <= address_fy;

    read_border <= access_border;
    read_error <= access_error;
    read_x <= access_x;
    read_y <= access_y;
    read_fx <= access_fx;
    read_fy <= access_fy;
  end

  // Read registers load every cycle with nothing in front of them, because the data arrives late in the cycle
  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      read_data[b] <= bank_read_data[b];
    end
  end

  // STOP AND DRAIN (AXI PORT RESET)
  // On a core reset alone the port finishes an address handshake, drops every outstanding beat and only then clears
  logic       stop;
  logic       draining;
  logic       flush;
  logic       quiet;
  logic       fill_clear;
  logic [5:0] outstanding;
  logic       beat_valid;
  logic       beat_last;
  logic       beat_error;
  logic [63:0] beat_data;

  ipm_sync #(
    .WIDTH(1),
    .RESET_VALUE(1'b1)
  ) stop_sync (
    .clk(clk),
    .rst_n(axi_rst_n),
    .data_in(!core_rst_n),
    .data_out(stop)
  );

  assign flush = stop || draining;
  assign quiet = (outstanding == '0) && !axi_arvalid;
  assign fill_clear = flush && quiet;

  always_ff @(posedge clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      draining <= 1'b0;
      outstanding <= '0;
    end else begin
      draining <= flush && !quiet;
      outstanding <= outstanding + 6'(axi_arvalid && axi_arready) - 6'(beat_valid && beat_last);
    end
  end

  // FILL QUEUE
  logic [4:0]           fill_slot [FILLS];
  logic [5:0]           fill_tx [FILLS];
  logic [7:0]           fill_ty [FILLS];
  logic [FILL_BITS-1:0] fill_write_count;
  logic [FILL_BITS-1:0] fill_address_count;
  logic [FILL_BITS-1:0] fill_data_count;

  assign fill_ready = !flush && ((fill_write_count - fill_data_count) != FILL_BITS'(FILLS));
  assign fill_idle = !flush && (fill_write_count == fill_data_count);

  always_ff @(posedge clk) begin
    if (allocate) begin
      fill_slot[fill_write_count[FILL_BITS-2:0]] <= allocate_slot;
      fill_tx[fill_write_count[FILL_BITS-2:0]] <= allocate_tx;
      fill_ty[fill_write_count[FILL_BITS-2:0]] <= allocate_ty;
    end
  end

  // ADDRESS CHANNEL
  logic        address_setup;
  logic        address_start;
  logic [18:0] tile_offset;
  logic [5:0]  tile_x;
  logic [26:0] burst_address;
  logic [2:0]  burst;

  assign address_start = !flush && !address_setup && !axi_arvalid && (fill_address_count != fill_write_count);

  always_ff @(posedge clk) begin
    if (address_start) begin
      tile_offset <= fill_ty[fill_address_count[FILL_BITS-2:0]] * stride;
      tile_x <= fill_tx[fill_address_count[FILL_BITS-2:0]];
    end
    if (address_setup) begin
      burst_address <= base + 27'({tile_offset, 3'd0}) + 27'(tile_x);
    end else if (axi_arvalid && axi_arready) begin
      burst_address <= burst_address + 27'(stride);
    end
  end

  always_ff @(posedge clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      address_setup <= 1'b0;
      axi_arvalid <= 1'b0;
      burst <= '0;
      fill_address_count <= '0;
    end else if (fill_clear) begin
      address_setup <= 1'b0;
      burst <= '0;
      fill_address_count <= '0;
    end else begin
      address_setup <= address_start;
      if (address_setup && !flush) begin
        axi_arvalid <= 1'b1;
        burst <= '0;
      end else if (axi_arvalid && axi_arready) begin
        burst <= burst + 3'd1;
        if (flush || (burst == 3'd7)) begin
          axi_arvalid <= 1'b0;
        end
        if (!flush && (burst == 3'd7)) begin
          fill_address_count <= fill_address_count + 1'b1;
        end
      end
    end
  end

  assign axi_arid = 2'd0;
  assign axi_araddr = {burst_address, 5'd0};
  assign axi_arlen = 8'd3;
  assign axi_arsize = 3'd3;
  assign axi_arburst = 2'd1;

  // READ DATA CHANNEL
  logic [4:0] beat_index;   // {row, word} of the tile being filled
  logic       tile_error;
  logic       beat_write;

  always_ff @(posedge clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      axi_rready <= 1'b0;
      beat_valid <= 1'b0;
    end else begin
      axi_rready <= 1'b1;
      beat_valid <= axi_rvalid && axi_rready;
    end
  end

  always_ff @(posedge clk) begin
    if (axi_rvalid && axi_rready) begin
      beat_data <= axi_rdata;
      beat_error <= axi_rresp[1];
      beat_last <= axi_rlast;
    end
  end

  assign beat_write = beat_valid && !flush;
  assign fill_done = beat_write && (beat_index == 5'd31);
  assign fill_done_slot = fill_slot[fill_data_count[FILL_BITS-2:0]];
  assign fill_done_error = tile_error || beat_error;

  always_ff @(posedge clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      beat_index <= '0;
      tile_error <= 1'b0;
      fill_write_count <= '0;
      fill_data_count <= '0;
    end else if (fill_clear) begin
      beat_index <= '0;
      tile_error <= 1'b0;
      fill_write_count <= '0;
      fill_data_count <= '0;
    end else begin
      if (allocate) begin
        fill_write_count <= fill_write_count + 1'b1;
      end
      if (beat_write) begin
        beat_index <= beat_index + 5'd1;
        tile_error <= fill_done ? 1'b0 : fill_done_error;
        if (fill_done) begin
          fill_data_count <= fill_data_count + 1'b1;
        end
      end
    end
  end

  // Beat {row i, word j} goes to bank {i[0], j[0]} at word {slot, i[2:1], j[1]}
  assign write_mask = beat_write ? (4'b0001 << {beat_index[2], beat_index[0]}) : 4'b0000;
  assign write_address = {fill_done_slot, beat_index[4:3], beat_index[1]};
  assign write_data = beat_data;

  assign fill_active = (fill_write_count != fill_data_count) || address_setup || axi_arvalid
                    || (outstanding != '0) || draining || beat_valid;

  // FILL ERROR
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      fill_error <= 1'b0;
    end else if (warp_start) begin
      fill_error <= 1'b0;
    end else if (fill_done && fill_done_error) begin
      fill_error <= 1'b1;
    end
  end

endmodule
