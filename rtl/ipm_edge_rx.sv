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
  logic        accept;

  assign accept = edge_tvalid & edge_tready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    port_beat <= {edge_tuser, edge_tdata};
  end

  // SKID BUFFER
  // The port register always moves on, so a beat in it must find room in the buffer on the
  // next edge; edge_tready is set only when buffer plus port register hold at most one beat.
  logic [1:0]       skid_count;
  logic [1:0][32:0] skid_beat;
  logic             head_valid;
  logic [32:0]      head;
  logic             pop;
  logic [1:0]       skid_count_next;

  assign head_valid = (skid_count != 2'd0) | port_valid;
  assign head = (skid_count != 2'd0) ? skid_beat[0] : port_beat;

  always_comb begin
    skid_count_next = skid_count;
    if (port_valid && !pop) begin
      skid_count_next = skid_count + 2'd1;
    end
    if (!port_valid && pop) begin
      skid_count_next = skid_count - 2'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_count <= 2'd0;
      edge_tready <= 1'b0;
    end else begin
      skid_count <= skid_count_next;
      edge_tready <= rx_enable & ({1'b0, skid_count_next} + {2'b0, accept} <= 3'd1);
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      skid_beat[0] <= (skid_count == 2'd2) ? skid_beat[1] : port_beat;
      skid_beat[1] <= port_beat;
    end else if (skid_count == 2'd0) begin
      skid_beat[0] <= port_beat;
    end else if (skid_count == 2'd1) begin
      skid_beat[1] <= port_beat;
    end
  end

  // BEAT DECODE
  logic [10:0] head_col;
  logic [10:0] head_row;
  logic [5:0]  head_angle;
  logic [3:0]  head_weight;
  logic        head_user;

  assign head_col = head[10:0];
  assign head_row = head[21:11];
  assign head_angle = head[27:22];
  assign head_weight = head[31:28];
  assign head_user = head[32];

  // FRAME EVENTS
  // A held beat fires its events once, on its first cycle at the head.
  logic events_done;
  logic fresh;
  logic new_frame;

  assign fresh = head_valid & ~events_done;
  assign new_frame = fresh & head_user & tuser_starts_frame;

  assign beat_event = fresh;
  assign beat_user = head_user;
  assign beat_row = head_row;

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

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      events_done <= 1'b0;
    end else begin
      events_done <= head_valid & ~pop;
    end
  end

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
  logic [10:0] cx;
  logic [10:0] cy;
  logic [10:0] split;

  assign cx = new_frame ? shadow_cx : vote_cx;
  assign cy = new_frame ? shadow_cy : vote_cy;
  assign split = new_frame ? shadow_split : vote_split;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pix_valid <= 1'b0;
    end else begin
      pix_valid <= pop & would_vote;
    end
  end

  always_ff @(posedge clk) begin
    if (pop && would_vote) begin
      pix_x <= signed'({1'b0, head_col}) - signed'({1'b0, cx});
      pix_y <= signed'({1'b0, head_row}) - signed'({1'b0, cy});
      pix_angle <= head_angle;
      pix_weight <= head_weight;
      pix_band <= head_col >= split;
    end
  end

endmodule
