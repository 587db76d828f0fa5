// Edge stream receiver: port register, skid buffer, beat events and the voting pixel.
module ipm_edge_rx #(
  parameter int THETA_LANES = 4
) (
  input  logic                clk,
  input  logic                rst_n,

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

  // VOTING PIXEL
  output logic                pix_valid,
  output logic signed [11:0]  pix_x,
  output logic signed [11:0]  pix_y,
  output logic [5:0]          pix_angle,
  output logic [3:0]          pix_weight,
  output logic                pix_band
);

  // PORT REGISTER
  logic        port_valid;
  logic [32:0] port_beat;
  logic [32:0] input_beat;
  logic        accept;

  assign accept = edge_tvalid & edge_tready;
  assign input_beat = {edge_tuser, edge_tdata};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    port_beat <= input_beat;
  end

  // SKID BUFFER
  // The port register always moves on, so a beat in it must find room in the buffer on the
  // next edge; edge_tready is set only when buffer plus port register hold at most one beat.
  // Every beat in the port register is written to the next entry, also when it pops at once,
  // so that a pop moves only the count, the read pointer and the head select.
  logic [1:0]       skid_count;
  logic [1:0]       skid_count_next;
  logic [2:0]       queued;
  logic             write_pointer;
  logic             read_pointer;
  logic             read_pointer_next;
  logic [1:0][32:0] skid_beat;
  logic [1:0][32:0] skid_beat_next;
  logic             head_valid;
  logic             fresh_next;
  logic             pop;

  always_comb begin
    skid_count_next = skid_count;
    if (port_valid && !pop) begin
      skid_count_next = skid_count + 2'd1;
    end
    if (!port_valid && pop) begin
      skid_count_next = skid_count - 2'd1;
    end
  end

  assign read_pointer_next = read_pointer ^ pop;

  // A held beat fires its events once, on its first cycle at the head
  assign fresh_next = ((skid_count_next != 2'd0) | accept) & ~(head_valid & ~pop);

  // Beats held once the arriving one lands, less one if the head pops
  assign queued = {1'b0, skid_count} + {2'b0, port_valid} + {2'b0, accept};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_count <= 2'd0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      head_valid <= 1'b0;
      edge_tready <= 1'b0;
    end else begin
      skid_count <= skid_count_next;
      write_pointer <= write_pointer ^ port_valid;
      read_pointer <= read_pointer_next;
      head_valid <= (skid_count_next != 2'd0) | accept;
      edge_tready <= rx_enable & (queued <= (pop ? 3'd2 : 3'd1));
    end
  end

  for (genvar k = 0; k < 2; k++) begin : g_entry
    assign skid_beat_next[k] = (port_valid && write_pointer == 1'(k)) ? port_beat : skid_beat[k];
  end

  always_ff @(posedge clk) begin
    skid_beat <= skid_beat_next;
  end

  // HEAD SELECT
  // The head is the port register while the buffer is empty, else the entry at the read pointer.
  // The one-hot select is registered and copied, one copy for each group of seven bits, so that
  // decode starts one gate after the flops; keep stops synthesis from merging the copies.
  localparam int SELECT_COPIES = 5;

  logic [SELECT_COPIES-1:0] select_port;
  logic [SELECT_COPIES-1:0] select_first;
  logic [SELECT_COPIES-1:0] select_second;
  logic [32:0]              head_beat;

  for (genvar c = 0; c < SELECT_COPIES; c++) begin : g_select
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        select_port[c] <= 1'b1;
        select_first[c] <= 1'b0;
        select_second[c] <= 1'b0;
      end else begin
        select_port[c] <= (skid_count_next == 2'd0);
        select_first[c] <= (skid_count_next != 2'd0) & ~read_pointer_next;
        select_second[c] <= (skid_count_next != 2'd0) & read_pointer_next;
      end
    end
  end

  for (genvar i = 0; i < 33; i++) begin : g_head
    assign head_beat[i] = (select_port[i / 7] & port_beat[i])
                        | (select_first[i / 7] & skid_beat[0][i])
                        | (select_second[i / 7] & skid_beat[1][i]);
  end

  // BEAT EVENTS
  // The frame sequencer is placed away from the port, so its events come from flops of their own,
  // loaded with the next head's fields. A pop selects between the two candidates at the end.
  logic [11:0] beat_after_pop;
  logic [11:0] beat_after_stay;
  logic [11:0] beat_fields_next;

  function automatic logic [11:0] beat_fields(input logic [32:0] beat);
    return {beat[32], beat[21:11]};
  endfunction

  assign beat_after_pop = ({1'b0, skid_count} + {1'b0, port_valid} == 3'd1) ? beat_fields(input_beat)
                                                                             : beat_fields(skid_beat_next[~read_pointer]);
  assign beat_after_stay = ({1'b0, skid_count} + {1'b0, port_valid} == 3'd0) ? beat_fields(input_beat)
                                                                              : beat_fields(skid_beat_next[read_pointer]);
  assign beat_fields_next = pop ? beat_after_pop : beat_after_stay;

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_event <= 1'b0;
    end else begin
      beat_event <= fresh_next;
    end
  end

  always_ff @(posedge clk) begin
    {beat_user, beat_row} <= beat_fields_next;
  end

  // BEAT DECODE
  // A fresh head beat with edge_tuser is flagged in two registered copies, one for the hold
  // decision and one for the pixel selects, so that new_frame reaches each with a small load.
  logic [10:0] head_col;
  logic [10:0] head_row;
  logic [5:0]  head_angle;
  logic [3:0]  head_weight;
  logic        head_starts;
  logic        pixel_starts;
  logic        new_frame;
  logic        new_frame_pixel;

  assign head_col = head_beat[10:0];
  assign head_row = head_beat[21:11];
  assign head_angle = head_beat[27:22];
  assign head_weight = head_beat[31:28];

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_starts <= 1'b0;
    end else begin
      head_starts <= fresh_next & beat_fields_next[11];
    end
  end

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel_starts <= 1'b0;
    end else begin
      pixel_starts <= fresh_next & beat_fields_next[11];
    end
  end

  assign new_frame = head_starts & tuser_starts_frame;
  assign new_frame_pixel = pixel_starts & tuser_starts_frame;

  // REGION CHECK
  logic in_vote_region;
  logic in_shadow_region;
  logic use_shadow;
  logic open_after;
  logic would_vote;
  logic clear_after;
  logic hold;
  logic pace_hold;

  assign in_vote_region = (head_row >= vote_row_top) & (head_row <= vote_row_bottom);
  assign in_shadow_region = (head_row >= shadow_row_top) & (head_row <= shadow_row_bottom);
  assign use_shadow = new_frame | reload_due;
  assign open_after = new_frame | frame_open;
  assign would_vote = open_after & (use_shadow ? in_shadow_region : in_vote_region);

  // A new frame that closes the open one starts a clear; its reload may also have to wait.
  assign clear_after = clear_busy | reload_due | (new_frame & (frame_open | ~reload_ready));
  assign hold = head_valid & would_vote & clear_after;

  // Two lanes take one voting pixel every second cycle
  assign pace_hold = (THETA_LANES == 2) & would_vote & pix_valid;
  assign pop = head_valid & ~hold & ~pace_hold;

  // HOLD-OFF COUNT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      holdoff_count <= 16'd0;
    end else if (hold && holdoff_count != 16'hffff) begin
      holdoff_count <= holdoff_count + 16'd1;
    end
  end

  // E1 PIXEL
  // A beat that starts a frame votes with the shadow copy, which becomes the vote copy on this edge.
  // Both copies' coordinates are worked out and new_frame picks one at the end. The pixel fields
  // load every cycle, because the lanes read them only with pix_valid.
  logic signed [11:0] vote_x;
  logic signed [11:0] vote_y;
  logic               vote_band;
  logic signed [11:0] shadow_x;
  logic signed [11:0] shadow_y;
  logic               shadow_band;

  assign vote_x = signed'({1'b0, head_col}) - signed'({1'b0, vote_cx});
  assign vote_y = signed'({1'b0, head_row}) - signed'({1'b0, vote_cy});
  assign vote_band = head_col >= vote_split;
  assign shadow_x = signed'({1'b0, head_col}) - signed'({1'b0, shadow_cx});
  assign shadow_y = signed'({1'b0, head_row}) - signed'({1'b0, shadow_cy});
  assign shadow_band = head_col >= shadow_split;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pix_valid <= 1'b0;
    end else begin
      pix_valid <= pop & would_vote;
    end
  end

  // The pick is written as AND-OR, because a multiplexer in front of two subtractions would be
  // folded by synthesis into one subtraction behind a multiplexer, putting new_frame first.
  always_ff @(posedge clk) begin
    pix_x <= ({12{new_frame_pixel}} & shadow_x) | ({12{~new_frame_pixel}} & vote_x);
    pix_y <= ({12{new_frame_pixel}} & shadow_y) | ({12{~new_frame_pixel}} & vote_y);
    pix_angle <= head_angle;
    pix_weight <= head_weight;
    pix_band <= (new_frame_pixel & shadow_band) | (~new_frame_pixel & vote_band);
  end

endmodule
