// Tile cache: tag lookahead, AXI tile fills and the four interleaved banks.
module ipm_tile_cache #(
  parameter int LOOKAHEAD = 24,
  parameter int OUTPUT_CREDITS = 16
) (
  input  logic              clk,
  input  logic              free_clk,     // ungated clock for the unit's own register gates
  input  logic              unit_open,    // the warp engine's gate passes the clock
  input  logic              test_enable,
  input  logic              core_rst_n,
  input  logic              axi_rst_n,

  // CONTROL
  input  logic              start,
  input  logic              busy,           // configuration loads while low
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
  output logic [1:0][7:0]   read_near,      // byte of pixel x in the banks of column c, one-hot or zero
  output logic [1:0][7:0]   read_far,       // byte of pixel x+1 in the banks of column c, one-hot or zero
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
    logic        x_cross;   // xi + 1 lies in the next tile column
    logic        y_cross;   // yi + 1 lies in the next tile row
  } entry_t;

  // Sequence numbers are {wrap, index} with the index modulo the queue depth
  function automatic logic [COUNT_BITS-1:0] next_count(input logic [COUNT_BITS-1:0] count);
    if (count[INDEX_BITS-1:0] == INDEX_BITS'(LOOKAHEAD - 1)) begin
      next_count = {!count[COUNT_BITS-1], INDEX_BITS'(0)};
    end else begin
      next_count = count + 1'b1;
    end
  endfunction

  // Queue pointers are one-hot rings, so a read is an AND-OR over the entries
  function automatic logic [LOOKAHEAD-1:0] rotate(input logic [LOOKAHEAD-1:0] pointer);
    rotate = {pointer[LOOKAHEAD-2:0], pointer[LOOKAHEAD-1]};
  endfunction

  // Nonzero flag of a counter after one add and one take. The counter and both compares are
  // registers, so the late add and take signals only reach the last gate; a take implies nonzero.
  function automatic logic next_nonzero(input logic one, input logic zero, input logic add, input logic take);
    next_nonzero = add || (take ? !one : !zero);
  endfunction

  // Slots used by a footprint: tile columns x and x + 1 by x_cross, tile rows y and y + 1 by y_cross
  function automatic logic [SLOTS-1:0] footprint_slots(input logic [3:0] column, input logic row,
                                                        input logic x_cross, input logic y_cross);
    logic [15:0] first;
    logic [15:0] columns;
    first = 16'd1 << column;
    columns = first | ({first[14:0], first[15]} & {16{x_cross}});
    footprint_slots = {columns & {16{row || y_cross}}, columns & {16{!row || y_cross}}};
  endfunction

  // LATCHED CONFIGURATION
  logic [26:0] base;
  logic [10:0] stride;

  logic configuration_clk;

  ipm_clock_gate configuration_gate (
    .clk(free_clk),
    .rst_n(1'b1),
    .enable(unit_open && !busy),
    .test_enable(test_enable),
    .gated_clk(configuration_clk)
  );

  always_ff @(posedge configuration_clk) begin
    base <= luma_base;
    stride <= luma_stride;
  end

  // LOOKAHEAD QUEUE
  // Entries stay from the coordinate write until their issue; the tag check reads them on the way
  entry_t               queue [LOOKAHEAD];
  logic [LOOKAHEAD-1:0] write_pointer;
  logic [LOOKAHEAD-1:0] lookup_pointer;
  logic [LOOKAHEAD-1:0] issue_pointer;
  logic [INDEX_BITS:0]  unread;          // entries written and not yet taken into the lookup
  logic                 lookup_ready;
  logic                 load_lookup;

  for (genvar i = 0; i < LOOKAHEAD; i++) begin : g_entry
    logic   entry_clk;
    entry_t entry;

    ipm_clock_gate entry_gate (
      .clk(free_clk),
      .rst_n(1'b1),
      .enable(unit_open && coord_valid && write_pointer[i]),
      .test_enable(test_enable),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= '{coord_border, coord_xi, coord_yi, coord_fx, coord_fy, &coord_xi[4:0], &coord_yi[2:0]};
    end

    assign queue[i] = entry;
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      write_pointer <= LOOKAHEAD'(1);
      unread <= '0;
      lookup_ready <= 1'b0;
    end else begin
      if (coord_valid) begin
        write_pointer <= rotate(write_pointer);
      end
      unread <= unread + (INDEX_BITS + 1)'(coord_valid) - (INDEX_BITS + 1)'(load_lookup);
      lookup_ready <= next_nonzero(unread == 1, unread == 0, coord_valid, load_lookup);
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
    end else if (start) begin
      start_pending <= 1'b1;
    end else if (invalidate) begin
      start_pending <= 1'b0;
    end
  end

  // TAG LOOKUP STAGE
  // Footprint position j = {dy, dx} lies in tile (tx + dx, ty + dy), held in slot {ty[0], tx[3:0]}
  // under tag {tx[5:4], ty[7:1]}. A slot keeps a window of 16 x 2 tiles, so the tiles of one
  // footprint never share a slot. Position j is needed only when its tile differs from those before it.
  logic        lookup_valid;
  logic        lookup_border;
  logic [5:0]  lookup_tx;
  logic [7:0]  lookup_ty;
  logic        lookup_x_cross;
  logic        lookup_y_cross;
  logic [15:0] lookup_column;        // tx[3:0], one-hot
  logic [15:0] lookup_column_next;   // tx[3:0] + 1, one-hot
  logic        load_probe;
  entry_t      lookup_entry;

  always_comb begin
    lookup_entry = '0;
    for (int i = 0; i < LOOKAHEAD; i++) begin
      lookup_entry = lookup_entry | (queue[i] & {$bits(entry_t){lookup_pointer[i]}});
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      lookup_valid <= 1'b0;
      lookup_pointer <= LOOKAHEAD'(1);
    end else if (load_lookup) begin
      lookup_valid <= 1'b1;
      lookup_pointer <= rotate(lookup_pointer);
    end else if (load_probe) begin
      lookup_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load_lookup) begin
      lookup_border <= lookup_entry.border;
      lookup_tx <= lookup_entry.xi[10:5];
      lookup_ty <= lookup_entry.yi[10:3];
      lookup_x_cross <= lookup_entry.x_cross;
      lookup_y_cross <= lookup_entry.y_cross;
      lookup_column <= 16'd1 << lookup_entry.xi[8:5];
      lookup_column_next <= 16'd2 << lookup_entry.xi[8:5] | 16'(lookup_entry.xi[8:5] == 4'd15);
    end
  end

  // The valid bit and tag of each slot that the footprint can use are read out of the slot state.
  // A slot allocated in the previous cycle is written at the end of this one, so its new tag is
  // taken from the allocation register.
  logic [SLOTS-1:0] view_valid;
  logic [8:0]       view_tag [SLOTS];
  logic [1:0]       column_valid [2];     // [tile column x or x + 1][slot row]
  logic [8:0]       column_tag [2][2];
  logic             allocation_pending;
  logic [SLOTS-1:0] allocation;           // slot written this cycle, one-hot or zero
  logic [4:0]       allocation_slot;
  logic [8:0]       allocation_tag;

  for (genvar k = 0; k < SLOTS; k++) begin : g_view
    assign view_valid[k] = allocation[k] || slot_valid[k];
    assign view_tag[k] = allocation[k] ? allocation_tag : slot_tag[k];
  end

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      column_valid[0][r] = 1'b0;
      column_valid[1][r] = 1'b0;
      column_tag[0][r] = '0;
      column_tag[1][r] = '0;
      for (int c = 0; c < 16; c++) begin
        column_valid[0][r] = column_valid[0][r] || (view_valid[16 * r + c] && lookup_column[c]);
        column_valid[1][r] = column_valid[1][r] || (view_valid[16 * r + c] && lookup_column_next[c]);
        column_tag[0][r] = column_tag[0][r] | (view_tag[16 * r + c] & {9{lookup_column[c]}});
        column_tag[1][r] = column_tag[1][r] | (view_tag[16 * r + c] & {9{lookup_column_next[c]}});
      end
    end
  end

  // PROBE STAGE
  // The slots read for the four positions wait here for the compare. An allocation in the
  // meantime is applied to them every cycle, so they stay current while the stage holds.
  logic             probe_valid;
  logic             probe_border;
  logic [5:0]       probe_tx [2];
  logic [7:0]       probe_ty [2];
  logic             probe_x_cross;
  logic             probe_y_cross;
  logic [3:0]       probe_needed;
  logic [3:0]       probe_slot_valid;
  logic [8:0]       probe_slot_tag [4];
  logic [3:0]       current_valid;     // with the allocation of this cycle applied
  logic [8:0]       current_tag [4];
  logic [3:0]       probe_next_valid;
  logic [8:0]       probe_next_tag [4];
  logic [4:0]       probe_slot [4];
  logic [3:0]       probe_present;
  logic [3:0]       probe_live;
  logic             advance;
  logic             check_done;
  logic [SLOTS-1:0] check_uses;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      probe_valid <= 1'b0;
    end else if (load_probe) begin
      probe_valid <= 1'b1;
    end else if (advance) begin
      probe_valid <= 1'b0;
    end
  end

  for (genvar j = 0; j < 4; j++) begin : g_probe
    logic       row;
    logic [8:0] tag;
    logic       allocated;

    assign row = (j / 2 == 1) ? !lookup_ty[0] : lookup_ty[0];
    assign probe_slot[j] = {probe_ty[j / 2][0], probe_tx[j % 2][3:0]};
    assign tag = {probe_tx[j % 2][5:4], probe_ty[j / 2][7:1]};
    assign allocated = allocation_pending && (allocation_slot == probe_slot[j]);
    assign current_valid[j] = allocated || probe_slot_valid[j];
    assign current_tag[j] = allocated ? allocation_tag : probe_slot_tag[j];
    assign probe_present[j] = current_valid[j] && (current_tag[j] == tag);
    assign probe_live[j] = slot_live[probe_slot[j]] || (check_done && check_uses[probe_slot[j]]);
    assign probe_next_valid[j] = load_probe ? column_valid[j % 2][row] : current_valid[j];
    assign probe_next_tag[j] = load_probe ? column_tag[j % 2][row] : current_tag[j];
  end

  always_ff @(posedge clk) begin
    if (load_probe) begin
      probe_border <= lookup_border;
      probe_tx[0] <= lookup_tx;
      probe_tx[1] <= lookup_tx + 6'd1;
      probe_ty[0] <= lookup_ty;
      probe_ty[1] <= lookup_ty + 8'd1;
      probe_x_cross <= lookup_x_cross;
      probe_y_cross <= lookup_y_cross;
      probe_needed[0] <= !lookup_border;
      probe_needed[1] <= !lookup_border && lookup_x_cross;
      probe_needed[2] <= !lookup_border && lookup_y_cross;
      probe_needed[3] <= !lookup_border && lookup_x_cross && lookup_y_cross;
    end
    probe_slot_valid <= probe_next_valid & {4{!invalidate}};
    for (int j = 0; j < 4; j++) begin
      probe_slot_tag[j] <= probe_next_tag[j];
    end
  end

  // CHECK STAGE
  // A pixel stays here until all its tiles hold a slot, allocating one missing tile per cycle.
  // Its present bits change only by its own allocations, and the live bits are read again every
  // cycle, since only retirements clear them while the pixel waits.
  logic       check_valid;
  logic       check_border;
  logic [5:0] check_tx [2];
  logic [7:0] check_ty [2];
  logic [3:0] check_needed;
  logic [3:0] check_satisfied;   // position not needed or its tile present
  logic [3:0] check_live;
  logic [4:0] check_slot [4];
  logic [8:0] check_tag [4];
  logic [3:0] check_refresh_live;
  logic [3:0] miss;              // first unsatisfied position, one-hot
  logic [3:0] satisfied_next;
  logic       check_complete;    // all positions satisfied and no warp start pending
  logic       allocate;
  logic       fill_ready;
  logic [4:0] allocate_slot;
  logic [8:0] allocate_tag;
  logic [5:0] allocate_tx;
  logic [7:0] allocate_ty;

  for (genvar j = 0; j < 4; j++) begin : g_check
    assign check_slot[j] = {check_ty[j / 2][0], check_tx[j % 2][3:0]};
    assign check_tag[j] = {check_tx[j % 2][5:4], check_ty[j / 2][7:1]};
    assign check_refresh_live[j] = slot_live[check_slot[j]];
  end

  assign miss[0] = !check_satisfied[0];
  assign miss[1] = check_satisfied[0] && !check_satisfied[1];
  assign miss[2] = (&check_satisfied[1:0]) && !check_satisfied[2];
  assign miss[3] = (&check_satisfied[2:0]) && !check_satisfied[3];

  assign check_done = check_valid && check_complete;
  assign allocate = check_valid && !start_pending && fill_ready && (|(miss & ~check_live));
  assign advance = probe_valid && !start_pending && (!check_valid || check_complete);
  assign load_probe = lookup_valid && (!probe_valid || (!start_pending && (!check_valid || check_complete)));
  assign load_lookup = lookup_ready && (!lookup_valid || !probe_valid || (!start_pending && (!check_valid || check_complete)));

  always_comb begin
    allocate_slot = '0;
    allocate_tag = '0;
    allocate_tx = '0;
    allocate_ty = '0;
    for (int j = 0; j < 4; j++) begin
      allocate_slot = allocate_slot | (check_slot[j] & {5{miss[j]}});
      allocate_tag = allocate_tag | (check_tag[j] & {9{miss[j]}});
      allocate_tx = allocate_tx | (check_tx[j % 2] & {6{miss[j]}});
      allocate_ty = allocate_ty | (check_ty[j / 2] & {8{miss[j]}});
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      check_valid <= 1'b0;
    end else if (advance) begin
      check_valid <= 1'b1;
    end else if (check_done) begin
      check_valid <= 1'b0;
    end
  end

  // The completion flag is a register formed with the present bits that it summarizes, so the
  // hand-overs between the stages start at flops
  always_comb begin
    if (advance) begin
      satisfied_next = ~probe_needed | probe_present;
    end else if (allocate) begin
      satisfied_next = check_satisfied | miss;
    end else begin
      satisfied_next = check_satisfied;
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      check_complete <= 1'b0;
    end else begin
      check_complete <= (&satisfied_next) && !start && !(start_pending && !invalidate);
    end
  end

  always_ff @(posedge clk) begin
    check_satisfied <= satisfied_next;
    if (advance) begin
      check_border <= probe_border;
      for (int i = 0; i < 2; i++) begin
        check_tx[i] <= probe_tx[i];
        check_ty[i] <= probe_ty[i];
      end
      check_needed <= probe_needed;
      check_uses <= probe_border ? '0 : footprint_slots(probe_tx[0][3:0], probe_ty[0][0], probe_x_cross, probe_y_cross);
      check_live <= probe_live;
    end else begin
      check_live <= check_refresh_live;
    end
  end

  // ALLOCATION REGISTER
  // The slot state and the fill queue take an allocation one cycle after the decision. The gate
  // also opens in the cycle after it to clear it, and what the slot, tag and tile fields take then
  // is ignored, because they are read only with allocation_pending.
  logic [5:0] allocation_tx;
  logic [7:0] allocation_ty;
  logic       allocation_clk;

  ipm_clock_gate allocation_gate (
    .clk(free_clk),
    .rst_n(1'b1),
    .enable(unit_open && (allocate || allocation_pending)),
    .test_enable(test_enable),
    .gated_clk(allocation_clk)
  );

  always_ff @(posedge allocation_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      allocation_pending <= 1'b0;
      allocation <= '0;
    end else begin
      allocation_pending <= allocate;
      allocation <= allocate ? (SLOTS'(1) << allocate_slot) : '0;
    end
  end

  always_ff @(posedge allocation_clk) begin
    allocation_slot <= allocate_slot;
    allocation_tag <= allocate_tag;
    allocation_tx <= allocate_tx;
    allocation_ty <= allocate_ty;
  end

  // CHECKED SEQUENCE
  logic [COUNT_BITS-1:0] check_count;     // sequence number of the pixel in the check stage
  logic [INDEX_BITS:0]   checked;         // checked entries not yet taken into the issue stage
  logic                  issue_ready;
  logic                  issue_ready_next;
  logic                  load_prefetch;
  logic                  load_issue;
  logic                  take_prefetch;   // the prefetch register is free or freeing
  logic                  take_issue;      // the issue register is free or freeing

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      check_count <= '0;
      checked <= '0;
      issue_ready <= 1'b0;
    end else begin
      if (check_done) begin
        check_count <= next_count(check_count);
      end
      checked <= checked + (INDEX_BITS + 1)'(check_done) - (INDEX_BITS + 1)'(load_prefetch);
      issue_ready <= issue_ready_next;
    end
  end

  // PREFETCH AND ISSUE REGISTERS
  // The queue head is copied into the prefetch register, so that the fire condition of the pixel
  // that moves on into the issue register can be formed from registers. The issue register keeps
  // the raw position; bank addresses are formed on the way to the bank ports.
  logic             prefetch_valid;
  logic             prefetch_border;
  logic [8:0]       prefetch_xi;
  logic [3:0]       prefetch_yi;
  logic [5:0]       prefetch_fx;
  logic [5:0]       prefetch_fy;
  logic             prefetch_x_cross;
  logic             prefetch_y_cross;
  logic [SLOTS-1:0] prefetch_slots;
  logic [3:0]       prefetch_needed;
  logic             issue_valid;
  logic             issue_border;
  logic [8:0]       issue_xi;
  logic [3:0]       issue_yi;
  logic [5:0]       issue_fx;
  logic [5:0]       issue_fy;
  logic [SLOTS-1:0] issue_slots;       // every slot the footprint reads
  logic [3:0]       issue_needed;      // banks read
  logic             fire;
  entry_t           head;

  always_comb begin
    head = '0;
    for (int i = 0; i < LOOKAHEAD; i++) begin
      head = head | (queue[i] & {$bits(entry_t){issue_pointer[i]}});
    end
  end

  assign prefetch_slots = footprint_slots(prefetch_xi[8:5], prefetch_yi[3], prefetch_x_cross, prefetch_y_cross);

  for (genvar b = 0; b < 4; b++) begin : g_needed
    assign prefetch_needed[b] = !prefetch_border && (((b % 2) == int'(prefetch_xi[3])) || (&prefetch_xi[2:0]));
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      issue_pointer <= LOOKAHEAD'(1);
      coord_credit <= 1'b0;
    end else begin
      coord_credit <= load_prefetch;
      if (load_prefetch) begin
        issue_pointer <= rotate(issue_pointer);
      end
    end
  end

  // The data registers load whenever they are free, a superset of the hand-overs with fewer inputs;
  // what they take while free is ignored, since their valid flags follow the hand-overs
  always_ff @(posedge clk) begin
    if (take_prefetch) begin
      prefetch_border <= head.border;
      prefetch_xi <= head.xi[8:0];
      prefetch_yi <= head.yi[3:0];
      prefetch_fx <= head.fx;
      prefetch_fy <= head.fy;
      prefetch_x_cross <= head.x_cross;
      prefetch_y_cross <= head.y_cross;
    end
    if (take_issue) begin
      issue_border <= prefetch_border;
      issue_xi <= prefetch_xi;
      issue_yi <= prefetch_yi;
      issue_fx <= prefetch_fx;
      issue_fy <= prefetch_fy;
      issue_slots <= prefetch_slots;
      issue_needed <= prefetch_needed;
    end
  end

  // ISSUE
  // The fire condition and both hand-overs are registers, formed a cycle ahead for the pixels that
  // the registers will then hold. A pixel's filled bits only rise while it waits (its slots stay live
  // until it fires), so a fill landing this cycle is seen one cycle late. Fill beats reach the banks
  // a cycle after they are counted, so the banks they take in the next cycle are known now.
  logic [CREDIT_BITS-1:0] output_credits;
  logic                   output_credit_available;
  logic                   credit_available_next;
  logic                   filled_next;
  logic [3:0]             needed_next;
  logic                   issue_ok_next;
  logic                   prefetch_valid_next;
  logic                   issue_valid_next;
  logic [3:0]             write_mask;
  logic [7:0]             write_address;
  logic [COUNT_BITS-1:0]  fire_count;       // sequence number of the pixel in issue
  logic                   retire;
  logic [COUNT_BITS-1:0]  retire_count;

  assign credit_available_next = next_nonzero(output_credits == 1, output_credits == 0, output_credit, fire);
  assign filled_next = load_issue ? (prefetch_border || (&(slot_filled | ~prefetch_slots)))
                                  : (issue_border || (&(slot_filled | ~issue_slots)));
  assign needed_next = load_issue ? prefetch_needed : issue_needed;
  assign issue_ok_next = filled_next && credit_available_next && !(|(write_mask & needed_next));
  assign prefetch_valid_next = load_prefetch || (prefetch_valid && !load_issue);
  assign issue_valid_next = load_issue || (issue_valid && !fire);
  assign issue_ready_next = next_nonzero(checked == 1, checked == 0, check_done, load_prefetch);

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      output_credits <= CREDIT_BITS'(OUTPUT_CREDITS);
      output_credit_available <= 1'b1;
      prefetch_valid <= 1'b0;
      issue_valid <= 1'b0;
      fire <= 1'b0;
      load_issue <= 1'b0;
      load_prefetch <= 1'b0;
      take_issue <= 1'b1;
      take_prefetch <= 1'b1;
      fire_count <= '0;
      retire <= 1'b0;
    end else begin
      output_credits <= output_credits + CREDIT_BITS'(output_credit) - CREDIT_BITS'(fire);
      output_credit_available <= credit_available_next;
      prefetch_valid <= prefetch_valid_next;
      issue_valid <= issue_valid_next;
      fire <= issue_valid_next && issue_ok_next;
      load_issue <= prefetch_valid_next && (!issue_valid_next || issue_ok_next);
      load_prefetch <= issue_ready_next && (!prefetch_valid_next || !issue_valid_next || issue_ok_next);
      take_issue <= !issue_valid_next || issue_ok_next;
      take_prefetch <= !prefetch_valid_next || !issue_valid_next || issue_ok_next;
      retire <= fire;
      if (fire) begin
        fire_count <= next_count(fire_count);
      end
    end
  end

  always_ff @(posedge clk) begin
    retire_count <= fire_count;
  end

  // SLOT UPDATES
  // A slot's live bit clears the cycle after its last checked user fired
  logic       fill_landed;
  logic [4:0] fill_landed_slot;
  logic       fill_landed_error;

  for (genvar k = 0; k < SLOTS; k++) begin : g_slot
    logic                  slot_clk;
    logic                  used;
    logic                  landed;
    logic                  retired;
    logic                  valid;
    logic                  filled;
    logic                  error;
    logic                  live;
    logic [8:0]            tag;
    logic [COUNT_BITS-1:0] last;

    assign used = check_done && check_uses[k];
    assign landed = fill_landed && (fill_landed_slot == 5'(k));
    assign retired = retire && (last == retire_count);

    ipm_clock_gate slot_gate (
      .clk(free_clk),
      .rst_n(1'b1),
      .enable(unit_open && (allocation[k] || used || landed || retired || invalidate)),
      .test_enable(test_enable),
      .gated_clk(slot_clk)
    );

    always_ff @(posedge slot_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        valid <= 1'b0;
        filled <= 1'b0;
        error <= 1'b0;
        live <= 1'b0;
      end else begin
        if (landed) begin
          filled <= 1'b1;
          error <= fill_landed_error;
        end
        if (allocation[k]) begin
          valid <= 1'b1;
          filled <= 1'b0;
          error <= 1'b0;
        end
        if (invalidate) begin
          valid <= 1'b0;
        end

        // The newest user of a slot wins over the retirement of an older one
        if (used) begin
          live <= 1'b1;
        end else if (retired) begin
          live <= 1'b0;
        end
      end
    end

    always_ff @(posedge slot_clk) begin
      if (allocation[k]) begin
        tag <= allocation_tag;
      end
      if (used) begin
        last <= check_count;
      end
    end

    assign slot_valid[k] = valid;
    assign slot_filled[k] = filled;
    assign slot_error[k] = error;
    assign slot_live[k] = live;
    assign slot_tag[k] = tag;
    assign slot_last[k] = last;
  end

  // BANK PORTS
  // Fill writes take the bank cycle; a read waits while any bank it needs is written
  logic [3:0]  bank_enable;
  logic [3:0]  bank_write;
  logic [7:0]  bank_address [4];
  logic [63:0] bank_write_data;
  logic [63:0] bank_read_data [4];
  logic [63:0] beat_data;
  logic [3:0]  staged_mask;
  logic [7:0]  staged_address;
  logic [63:0] staged_data;
  logic [8:4]  issue_word_next;
  logic [3:1]  issue_row_next;
  logic [7:0]  read_address [4];
  logic [3:0]  bank_access;    // access set up for the next bank cycle
  logic [3:0]  bank_read;      // the bank was read at the last edge
  logic [3:0]  read_held;      // the last access of the bank was a read of bank_address
  logic [3:0]  word_held;      // the same, counting the access at the coming edge
  logic [3:0]  read_again;

  // A macro output holds the word last read until the next read, and a write does not change it.
  // A read of the word it still holds is therefore left out. The bank address register loads
  // only with an access, so it names that word.
  for (genvar b = 0; b < 4; b++) begin : g_held
    assign word_held[b] = bank_enable[b] ? !bank_write[b] : read_held[b];
    assign read_again[b] = word_held[b] && (read_address[b] == bank_address[b]);
  end

  assign bank_access = staged_mask | ({4{fire}} & issue_needed & ~read_again);

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      bank_enable <= '0;
      bank_write <= '0;
      bank_read <= '0;
      read_held <= '0;
    end else begin
      bank_enable <= bank_access;
      bank_write <= staged_mask;
      bank_read <= bank_enable & ~bank_write;
      read_held <= word_held;
    end
  end

  assign issue_word_next = issue_xi[8:4] + 5'(issue_xi[3]);
  assign issue_row_next = issue_yi[3:1] + 3'(issue_yi[0]);

  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic [3:1] row;
    logic [8:4] word;

    assign row = ((b / 2) == int'(issue_yi[0])) ? issue_yi[3:1] : issue_row_next;
    assign word = ((b % 2) == int'(issue_xi[3])) ? issue_xi[8:4] : issue_word_next;
    assign read_address[b] = {row[3], word[8:5], row[2:1], word[4]};

    // The macro ignores its address while it is not enabled
    logic       address_clk;
    logic [7:0] address;

    ipm_clock_gate address_gate (
      .clk(free_clk),
      .rst_n(1'b1),
      .enable(unit_open && bank_access[b]),
      .test_enable(test_enable),
      .gated_clk(address_clk)
    );

    always_ff @(posedge address_clk) begin
      address <= staged_mask[b] ? staged_address : read_address[b];
    end

    assign bank_address[b] = address;

    ipm_sram_1p_256x64 bank (
      .clk(clk),
      .enable(bank_enable[b]),
      .write(bank_write[b]),
      .address(bank_address[b]),
      .write_data(bank_write_data),
      .read_data(bank_read_data[b])
    );
  end

  // A fill beat is staged for a cycle between its count and the bank ports
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      staged_mask <= '0;
    end else begin
      staged_mask <= write_mask;
    end
  end

  // Staged and write data are taken only with a fill beat, the one case in which they are read
  logic staged_clk;
  logic write_clk;

  ipm_clock_gate staged_gate (
    .clk(free_clk),
    .rst_n(1'b1),
    .enable(unit_open && (|write_mask)),
    .test_enable(test_enable),
    .gated_clk(staged_clk)
  );

  ipm_clock_gate write_gate (
    .clk(free_clk),
    .rst_n(1'b1),
    .enable(unit_open && (|staged_mask)),
    .test_enable(test_enable),
    .gated_clk(write_clk)
  );

  always_ff @(posedge staged_clk) begin
    staged_address <= write_address;
    staged_data <= beat_data;
  end

  always_ff @(posedge write_clk) begin
    bank_write_data <= staged_data;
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
  logic [4:0] issue_slot [4];

  assign issue_slot[0] = {issue_yi[3], issue_xi[8:5]};
  assign issue_slot[1] = {issue_yi[3], issue_xi[8:5] + 4'(&issue_xi[4:0])};
  assign issue_slot[2] = {issue_yi[3] ^ (&issue_yi[2:0]), issue_xi[8:5]};
  assign issue_slot[3] = {issue_yi[3] ^ (&issue_yi[2:0]), issue_xi[8:5] + 4'(&issue_xi[4:0])};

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
    address_x <= issue_xi[3:0];
    address_y <= issue_yi[0];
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
    read_y <= access_y;
    read_fx <= access_fx;
    read_fy <= access_fy;
  end

  // Byte selects for the read data, formed a cycle ahead. Pixel x is byte x[2:0] of column x[3];
  // pixel x+1 is the next byte there, or byte 0 of the other column when x[2:0] = 7.
  logic [1:0][7:0] near_select;
  logic [1:0][7:0] far_select;

  for (genvar c = 0; c < 2; c++) begin : g_select
    for (genvar i = 0; i < 8; i++) begin : g_byte
      assign near_select[c][i] = (int'(access_x[3]) == c) && (int'(access_x[2:0]) == i);
      if (i == 0) begin : g_first
        assign far_select[c][i] = (&access_x[2:0]) ? (int'(access_x[3]) != c) : 1'b0;
      end else begin : g_other
        assign far_select[c][i] = (int'(access_x[3]) == c) && (int'(access_x[2:0]) + 1 == i);
      end
    end
  end

  always_ff @(posedge clk) begin
    read_near <= near_select;
    read_far <= far_select;
  end

  // A bank output changes only at an edge at which the bank is read, so its read register loads
  // in the cycle after such an edge and in reset. Nothing stands in front of D, because the data
  // arrives late in the cycle.
  for (genvar b = 0; b < 4; b++) begin : g_read
    logic data_clk;

    ipm_clock_gate data_gate (
      .clk(free_clk),
      .rst_n(1'b1),
      .enable(unit_open && (bank_read[b] || !core_rst_n)),
      .test_enable(test_enable),
      .gated_clk(data_clk)
    );

    always_ff @(posedge data_clk) begin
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
  logic       handshake;     // an address was taken in the previous cycle
  logic       beat_valid;
  logic       beat_keep;     // beat taken while no flush was in progress
  logic       beat_last;
  logic       beat_error;
  logic       beat_owned;    // some issued burst is still waiting for its beats

  ipm_sync #(
    .WIDTH(1),
    .RESET_VALUE(1'b1)
  ) stop_sync (
    .clk(clk),
    .rst_n(axi_rst_n),
    .data_in(!core_rst_n),
    .data_out(stop)
  );

  // The core's reset level stops new addresses at once, ahead of its synchronizer
  assign flush = stop || draining || !core_rst_n;
  assign quiet = (outstanding == '0) && !axi_arvalid && !handshake;
  assign beat_owned = (outstanding != '0) || handshake;

  // The fill state clears in the cycle after the port went quiet; nothing starts in that cycle
  always_ff @(posedge clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      draining <= 1'b0;
      fill_clear <= 1'b0;
      outstanding <= '0;
    end else begin
      draining <= flush && !quiet;
      fill_clear <= flush && quiet;
      outstanding <= outstanding + 6'(handshake) - 6'(beat_valid && beat_last && (outstanding != '0));
    end
  end

  // FILL QUEUE
  logic [4:0]           fill_slot [FILLS];
  logic [5:0]           fill_tx [FILLS];
  logic [7:0]           fill_ty [FILLS];
  logic [FILL_BITS-1:0] fill_write_count;
  logic [FILL_BITS-1:0] fill_address_count;
  logic [FILL_BITS-1:0] fill_data_count;
  logic [FILL_BITS-1:0] fills;           // allocated tiles whose fill has not completed
  logic                 fill_done;

  assign fill_idle = !flush && (fills == '0);

  // The count and the ready flag take an allocation when it is decided, a cycle before the queue does
  always_ff @(posedge clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      fills <= '0;
      fill_ready <= 1'b0;
    end else if (fill_clear) begin
      fills <= '0;
      fill_ready <= 1'b0;
    end else begin
      if (allocate && !fill_done) begin
        fills <= fills + 1'b1;
        fill_ready <= !flush && (fills < FILL_BITS'(FILLS - 1));
      end else if (fill_done && !allocate) begin
        fills <= fills - 1'b1;
        fill_ready <= !flush;
      end else begin
        fill_ready <= !flush && (fills < FILL_BITS'(FILLS));
      end
    end
  end

  for (genvar i = 0; i < FILLS; i++) begin : g_fill
    logic       fill_clk;
    logic [4:0] slot;
    logic [5:0] tx;
    logic [7:0] ty;

    ipm_clock_gate fill_gate (
      .clk(free_clk),
      .rst_n(1'b1),
      .enable(unit_open && allocation_pending && (fill_write_count[FILL_BITS-2:0] == (FILL_BITS - 1)'(i))),
      .test_enable(test_enable),
      .gated_clk(fill_clk)
    );

    always_ff @(posedge fill_clk) begin
      slot <= allocation_slot;
      tx <= allocation_tx;
      ty <= allocation_ty;
    end

    assign fill_slot[i] = slot;
    assign fill_tx[i] = tx;
    assign fill_ty[i] = ty;
  end

  // ADDRESS CHANNEL
  // A tile takes a cycle to read its queue entry, one for the row offset and one for the first
  // address. The address valid drops for a cycle after every handshake, so the ready input
  // reaches only two flops; eight bursts in sixteen cycles still outrun the 32 data beats.
  logic        tile_active;
  logic        address_start;
  logic        tile_scale;
  logic        address_setup;
  logic [7:0]  tile_y;
  logic [5:0]  tile_x;
  logic [18:0] tile_offset;
  logic [26:0] burst_address;
  logic [2:0]  burst;

  assign address_start = !flush && !fill_clear && !tile_active && (fill_address_count != fill_write_count);

  logic tile_clk;
  logic offset_clk;
  logic burst_clk;

  ipm_clock_gate tile_gate (
    .clk(free_clk),
    .rst_n(1'b1),
    .enable(unit_open && address_start),
    .test_enable(test_enable),
    .gated_clk(tile_clk)
  );

  ipm_clock_gate offset_gate (
    .clk(free_clk),
    .rst_n(1'b1),
    .enable(unit_open && tile_scale),
    .test_enable(test_enable),
    .gated_clk(offset_clk)
  );

  ipm_clock_gate burst_gate (
    .clk(free_clk),
    .rst_n(1'b1),
    .enable(unit_open && (address_setup || handshake)),
    .test_enable(test_enable),
    .gated_clk(burst_clk)
  );

  always_ff @(posedge tile_clk) begin
    tile_y <= fill_ty[fill_address_count[FILL_BITS-2:0]];
    tile_x <= fill_tx[fill_address_count[FILL_BITS-2:0]];
  end

  always_ff @(posedge offset_clk) begin
    tile_offset <= tile_y * stride;
  end

  always_ff @(posedge burst_clk) begin
    if (address_setup) begin
      burst_address <= base + 27'({tile_offset, 3'd0}) + 27'(tile_x);
    end else begin
      burst_address <= burst_address + 27'(stride);
    end
  end

  always_ff @(posedge clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      tile_active <= 1'b0;
      tile_scale <= 1'b0;
      address_setup <= 1'b0;
      axi_arvalid <= 1'b0;
      handshake <= 1'b0;
      burst <= '0;
      fill_address_count <= '0;
    end else begin
      handshake <= axi_arvalid && axi_arready;
      if (fill_clear) begin
        tile_active <= 1'b0;
        tile_scale <= 1'b0;
        address_setup <= 1'b0;
        burst <= '0;
        fill_address_count <= '0;
      end else begin
        tile_scale <= address_start;
        address_setup <= tile_scale;
        if (address_start) begin
          tile_active <= 1'b1;
        end
        if (handshake) begin
          burst <= burst + 3'd1;
          if (burst == 3'd7) begin
            tile_active <= 1'b0;
            fill_address_count <= fill_address_count + 1'b1;
          end
        end
      end

      // An address handshake in progress always completes
      if (axi_arvalid) begin
        axi_arvalid <= !axi_arready;
      end else if (!flush && !fill_clear && (address_setup || (handshake && (burst != 3'd7)))) begin
        axi_arvalid <= 1'b1;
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
  logic       tile_end;     // beat_index is 31
  logic       tile_error;
  logic [4:0] fill_done_slot;
  logic       fill_done_error;

  always_ff @(posedge clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      axi_rready <= 1'b0;
      beat_valid <= 1'b0;
      beat_keep <= 1'b0;
    end else begin
      axi_rready <= 1'b1;
      beat_valid <= axi_rvalid && axi_rready;
      beat_keep <= axi_rvalid && axi_rready && !flush && beat_owned;
    end
  end

  // Beat fields are read only with beat_valid or beat_keep
  logic beat_clk;

  ipm_clock_gate beat_gate (
    .clk(free_clk),
    .rst_n(1'b1),
    .enable(unit_open && axi_rvalid && axi_rready),
    .test_enable(test_enable),
    .gated_clk(beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data <= axi_rdata;
    beat_error <= axi_rresp[1];
    beat_last <= axi_rlast;
  end

  assign fill_done = beat_keep && tile_end;
  assign fill_done_slot = fill_slot[fill_data_count[FILL_BITS-2:0]];
  assign fill_done_error = tile_error || beat_error;

  always_ff @(posedge clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      beat_index <= '0;
      tile_end <= 1'b0;
      tile_error <= 1'b0;
      fill_write_count <= '0;
      fill_data_count <= '0;
      fill_landed <= 1'b0;
    end else begin
      fill_landed <= fill_done && !fill_clear;
      if (fill_clear) begin
        beat_index <= '0;
        tile_end <= 1'b0;
        tile_error <= 1'b0;
        fill_write_count <= '0;
        fill_data_count <= '0;
      end else begin
        if (allocation_pending) begin
          fill_write_count <= fill_write_count + 1'b1;
        end
        if (beat_keep) begin
          beat_index <= beat_index + 5'd1;
          tile_end <= (beat_index == 5'd30);
          tile_error <= fill_done ? 1'b0 : fill_done_error;
          if (fill_done) begin
            fill_data_count <= fill_data_count + 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    fill_landed_slot <= fill_done_slot;
    fill_landed_error <= fill_done_error;
  end

  // Beat {row i, word j} goes to bank {i[0], j[0]} at word {slot, i[2:1], j[1]}
  assign write_mask = beat_keep ? (4'b0001 << {beat_index[2], beat_index[0]}) : 4'b0000;
  assign write_address = {fill_done_slot, beat_index[4:3], beat_index[1]};

  assign fill_active = (fill_write_count != fill_data_count) || tile_active || axi_arvalid || handshake
                    || (outstanding != '0) || draining || beat_valid || fill_landed;

  // FILL ERROR
  // High for one cycle with each error fill that lands
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      fill_error <= 1'b0;
    end else begin
      fill_error <= fill_landed & fill_landed_error;
    end
  end

endmodule
