// Edge stream receiver: port register, skid buffer, beat events and the voting pixel.
module ipm_edge_rx #(
  parameter int THETA_LANES = 4
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                count_rst_n,
  input  logic                scan_en,

  // EDGE STREAM
  input  logic [31:0]         edge_tdata,
  input  logic                edge_tvalid,
  input  logic                edge_tuser,
  output logic                edge_tready,

  // FRAME STATE
  input  logic                rx_enable,
  input  logic                frame_open,
  input  logic                tuser_starts_frame,
  input  logic                clear_busy,
  input  logic                reload_due,
  input  logic                reload_ready,
  input  logic [10:0]         vote_cx,
  input  logic [10:0]         vote_cy,
  input  logic [10:0]         vote_split,
  input  logic [10:0]         vote_row_top,
  input  logic [10:0]         vote_row_bottom,
  input  logic [10:0]         shadow_cx,
  input  logic [10:0]         shadow_cy,
  input  logic [10:0]         shadow_split,
  input  logic [10:0]         shadow_row_top,
  input  logic [10:0]         shadow_row_bottom,

  // BEAT EVENTS
  output logic                beat_event,
  output logic                beat_user,
  output logic [10:0]         beat_row,
  output logic [15:0]         holdoff_count,
  input  logic                holdoff_clear,

  // VOTING PIXEL
  output logic                pix_valid,
  output logic signed [11:0]  pix_x,
  output logic signed [11:0]  pix_y,
  output logic [5:0]          pix_angle,
  output logic [3:0]          pix_weight,
  output logic                pix_band
);

  // PORT REGISTER
  // The beat loads only when accepted, because every read of it waits for port_valid or head_valid.
  logic        port_valid;
  logic [32:0] port_beat;
  logic [32:0] input_beat;
  logic        accept;
  logic        port_clk;

  assign accept = edge_tvalid & edge_tready;
  assign input_beat = {edge_tuser, edge_tdata};

  ipm_clock_gate port_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(accept),
    .test_enable(scan_en),
    .gated_clk(port_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= accept;
    end
  end

  always_ff @(posedge port_clk) begin
    port_beat <= input_beat;
  end

  // SKID BUFFER
  // The port register always moves on, so a beat in it must find room in the buffer on the
  // next edge; edge_tready is set only when buffer plus port register hold at most one beat.
  // Every beat in the port register is written to the next entry, also when it pops at once,
  // so that a pop moves only the count, the read pointer and the head select.
  logic [1:0]       skid_count;
  logic [2:0]       queued;
  logic             write_pointer;
  logic             read_pointer;
  logic [1:0][32:0] skid_beat;
  logic [1:0][32:0] skid_beat_next;
  logic             head_valid;

  // Beats held once the arriving one lands, less one if the head pops
  assign queued = {1'b0, skid_count} + {2'b0, port_valid} + {2'b0, accept};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 1'b0;
    end else begin
      write_pointer <= write_pointer ^ port_valid;
    end
  end

  for (genvar k = 0; k < 2; k++) begin : g_entry
    logic        entry_write;
    logic        entry_clk;
    logic [32:0] beat;

    assign entry_write = port_valid && write_pointer == 1'(k);
    assign skid_beat_next[k] = entry_write ? port_beat : skid_beat[k];

    // The gate stays shut in reset, where port_valid is low, so an entry loads only on its writes
    ipm_clock_gate entry_gate (
      .clk(clk),
      .rst_n(1'b1),
      .enable(entry_write),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      beat <= port_beat;
    end

    assign skid_beat[k] = beat;
  end

  // HEAD SELECT
  // The head is the port register (source 0) while the buffer is empty, else the entry at the
  // read pointer (source 1 or 2). The one-hot select is registered in copies: the first five
  // pick seven head bits each, the others close the pop loop for a group of control flops.
  // Keep stops synthesis from merging the copies.
  localparam int SOURCES = 3;
  localparam int DATA_COPIES = 5;
  localparam int CONTROL_COPIES = 4;
  localparam int SELECT_COPIES = DATA_COPIES + CONTROL_COPIES;

  logic [SOURCES-1:0][32:0]       source_beat;
  logic [SELECT_COPIES-1:0]       select_port;
  logic [SELECT_COPIES-1:0]       select_first;
  logic [SELECT_COPIES-1:0]       select_second;
  logic [SELECT_COPIES-1:0][2:0]  select;
  logic [32:0]                    head_beat;

  assign source_beat[0] = port_beat;
  assign source_beat[1] = skid_beat[0];
  assign source_beat[2] = skid_beat[1];

  for (genvar c = 0; c < SELECT_COPIES; c++) begin : g_select_copy
    assign select[c] = {select_second[c], select_first[c], select_port[c]};
  end

  for (genvar i = 0; i < 33; i++) begin : g_head
    assign head_beat[i] = (select_port[i / 7] & port_beat[i])
                        | (select_first[i / 7] & skid_beat[0][i])
                        | (select_second[i / 7] & skid_beat[1][i]);
  end

  // FRAME START FLAGS
  // A fresh head beat with edge_tuser is flagged in two registered copies, one for the hold
  // decision and one for the pixel selects, so that new_frame reaches each with a small load.
  logic head_starts;
  logic pixel_starts;
  logic new_frame;
  logic new_frame_pixel;

  assign new_frame = head_starts & tuser_starts_frame;
  assign new_frame_pixel = pixel_starts & tuser_starts_frame;

  // POP FOR EACH SOURCE
  // The pop decision is worked out for every source from flops, and the registered select
  // picks among them only in the last gate in front of each control flop.
  logic                     use_shadow;
  logic                     open_after;
  logic                     clear_after;
  logic [SOURCES-1:0]       source_would_vote;
  logic [SOURCES-1:0]       source_hold;
  logic [SOURCES-1:0]       source_pop;
  logic [SOURCES-1:0]       source_votes;

  assign use_shadow = new_frame | reload_due;
  assign open_after = new_frame | frame_open;

  // A new frame that closes the open one starts a clear; its reload may also have to wait.
  assign clear_after = clear_busy | reload_due | (new_frame & (frame_open | ~reload_ready));

  for (genvar s = 0; s < SOURCES; s++) begin : g_source
    logic [10:0] row;
    logic        in_vote_region;
    logic        in_shadow_region;
    logic        pace_hold;

    assign row = source_beat[s][21:11];
    assign in_vote_region = (row >= vote_row_top) & (row <= vote_row_bottom);
    assign in_shadow_region = (row >= shadow_row_top) & (row <= shadow_row_bottom);
    assign source_would_vote[s] = open_after & (use_shadow ? in_shadow_region : in_vote_region);
    assign source_hold[s] = head_valid & source_would_vote[s] & clear_after;

    // Two lanes take one voting pixel every second cycle
    assign pace_hold = (THETA_LANES == 2) & source_would_vote[s] & pix_valid;
    assign source_pop[s] = head_valid & ~source_hold[s] & ~pace_hold;
    assign source_votes[s] = source_pop[s] & source_would_vote[s];
  end

  // CONTROL STATE AFTER STAY AND AFTER POP
  // Index 0 is the next value when the head stays, index 1 when it pops.
  localparam int STATE_BITS = 23;
  localparam int CONTROL_BITS = STATE_BITS + 2;

  logic [1:0][1:0]              count_after;
  logic [1:0]                   pointer_after;
  logic [1:0]                   fresh_after;
  logic [1:0][11:0]             fields_after;
  logic [1:0][STATE_BITS-1:0]   control_after;
  logic [CONTROL_BITS-1:0]      control_next;
  logic                         hold;

  function automatic logic [11:0] beat_fields(input logic [32:0] beat);
    return {beat[32], beat[21:11]};
  endfunction

  assign count_after[0] = skid_count + {1'b0, port_valid};
  assign count_after[1] = skid_count + {1'b0, port_valid} - 2'd1;
  assign pointer_after[0] = read_pointer;
  assign pointer_after[1] = ~read_pointer;

  // A held beat fires its events once, on its first cycle at the head
  assign fresh_after[0] = ((count_after[0] != 2'd0) | accept) & ~head_valid;
  assign fresh_after[1] = (count_after[1] != 2'd0) | accept;

  // The frame sequencer is placed away from the port, so its events come from flops of their
  // own, loaded with the next head's fields.
  assign fields_after[0] = ({1'b0, skid_count} + {1'b0, port_valid} == 3'd0) ? beat_fields(input_beat)
                                                                              : beat_fields(skid_beat_next[read_pointer]);
  assign fields_after[1] = ({1'b0, skid_count} + {1'b0, port_valid} == 3'd1) ? beat_fields(input_beat)
                                                                              : beat_fields(skid_beat_next[~read_pointer]);

  for (genvar p = 0; p < 2; p++) begin : g_after
    assign control_after[p] = {
      rx_enable & (queued <= (p == 1 ? 3'd2 : 3'd1)),
      (count_after[p] != 2'd0) & pointer_after[p],
      (count_after[p] != 2'd0) & ~pointer_after[p],
      count_after[p] == 2'd0,
      (count_after[p] != 2'd0) | accept,
      pointer_after[p],
      count_after[p],
      fresh_after[p] & fields_after[p][11],
      fresh_after[p] & fields_after[p][11],
      fresh_after[p],
      fields_after[p]
    };
  end

  // The last two bits are pix_valid and the hold-off enable; each group has its own select copy
  for (genvar b = 0; b < CONTROL_BITS; b++) begin : g_control
    localparam int COPY = DATA_COPIES + b * CONTROL_COPIES / CONTROL_BITS;

    logic [SOURCES-1:0] source_next;

    for (genvar s = 0; s < SOURCES; s++) begin : g_source_next
      if (b == STATE_BITS + 1) begin : g_hold
        assign source_next[s] = source_hold[s];
      end else if (b == STATE_BITS) begin : g_votes
        assign source_next[s] = source_votes[s];
      end else begin : g_state
        assign source_next[s] = source_pop[s] ? control_after[1][b] : control_after[0][b];
      end
    end

    assign control_next[b] = |(select[COPY] & source_next);
  end

  assign hold = control_next[STATE_BITS + 1];

  // CONTROL REGISTERS
  // With no head beat the buffer is empty and the select points at the port register, so the
  // select copies, the count and the read pointer hold and are clocked only behind head_valid.
  // The beat fields are read only with beat_event, which needs a head beat or an accepted one.
  logic head_clk;
  logic beat_clk;

  ipm_clock_gate head_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(head_valid),
    .test_enable(scan_en),
    .gated_clk(head_clk)
  );

  ipm_clock_gate beat_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(accept | head_valid),
    .test_enable(scan_en),
    .gated_clk(beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    {beat_user, beat_row} <= control_next[11:0];
  end

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_event <= 1'b0;
    end else begin
      beat_event <= control_next[12];
    end
  end

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel_starts <= 1'b0;
    end else begin
      pixel_starts <= control_next[13];
    end
  end

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_starts <= 1'b0;
    end else begin
      head_starts <= control_next[14];
    end
  end

  always_ff @(posedge head_clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_count <= 2'd0;
      read_pointer <= 1'b0;
    end else begin
      skid_count <= control_next[16:15];
      read_pointer <= control_next[17];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      edge_tready <= 1'b0;
      pix_valid <= 1'b0;
    end else begin
      head_valid <= control_next[18];
      edge_tready <= control_next[22];
      pix_valid <= control_next[STATE_BITS];
    end
  end

  for (genvar c = 0; c < SELECT_COPIES; c++) begin : g_select
    (* keep *)
    always_ff @(posedge head_clk or negedge rst_n) begin
      if (!rst_n) begin
        select_port[c] <= 1'b1;
        select_first[c] <= 1'b0;
        select_second[c] <= 1'b0;
      end else begin
        select_port[c] <= control_next[19];
        select_first[c] <= control_next[20];
        select_second[c] <= control_next[21];
      end
    end
  end

  // HOLD-OFF COUNT
  // On the memory port's reset, so that a core reset alone keeps the cycles not yet published
  ipm_gated_register #(
    .WIDTH(16)
  ) holdoff_counter (
    .clk(clk),
    .rst_n(count_rst_n),
    .load(holdoff_clear || (hold && holdoff_count != 16'hffff)),
    .test_enable(scan_en),
    .data_in(holdoff_clear ? 16'(hold) : holdoff_count + 16'd1),
    .data_out(holdoff_count)
  );

  // E1 PIXEL
  // A beat that starts a frame votes with the shadow copy, which becomes the vote copy on this edge.
  // Both copies' coordinates are worked out and new_frame picks one at the end. The pixel fields
  // load only with a voting pixel, because the lanes read them only with pix_valid.
  logic [10:0]        head_col;
  logic [10:0]        head_row;
  logic signed [11:0] vote_x;
  logic signed [11:0] vote_y;
  logic               vote_band;
  logic signed [11:0] shadow_x;
  logic signed [11:0] shadow_y;
  logic               shadow_band;
  logic               pixel_clk;

  ipm_clock_gate pixel_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(control_next[STATE_BITS]),
    .test_enable(scan_en),
    .gated_clk(pixel_clk)
  );

  assign head_col = head_beat[10:0];
  assign head_row = head_beat[21:11];

  assign vote_x = signed'({1'b0, head_col}) - signed'({1'b0, vote_cx});
  assign vote_y = signed'({1'b0, head_row}) - signed'({1'b0, vote_cy});
  assign vote_band = head_col >= vote_split;
  assign shadow_x = signed'({1'b0, head_col}) - signed'({1'b0, shadow_cx});
  assign shadow_y = signed'({1'b0, head_row}) - signed'({1'b0, shadow_cy});
  assign shadow_band = head_col >= shadow_split;

  // The pick is written as AND-OR, because a multiplexer in front of two subtractions would be
  // folded by synthesis into one subtraction behind a multiplexer, putting new_frame first.
  always_ff @(posedge pixel_clk) begin
    pix_x <= ({12{new_frame_pixel}} & shadow_x) | ({12{~new_frame_pixel}} & vote_x);
    pix_y <= ({12{new_frame_pixel}} & shadow_y) | ({12{~new_frame_pixel}} & vote_y);
    pix_angle <= head_beat[27:22];
    pix_weight <= head_beat[31:28];
    pix_band <= (new_frame_pixel & shadow_band) | (~new_frame_pixel & vote_band);
  end

endmodule
