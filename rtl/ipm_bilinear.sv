// Bilinear blend of the 2x2 footprint and the top view stream.
module ipm_bilinear #(
  parameter int OUTPUT_DEPTH = 16
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             start,
  input  logic [7:0]       border,
  input  logic [9:0]       view_width,
  input  logic [8:0]       view_height,
  output logic             busy,

  input  logic             read_valid,
  input  logic             read_border,
  input  logic [3:0][63:0] read_data,       // bank {y[0], x[3]}
  input  logic [3:0]       read_error,      // footprint position {dy, dx} reads as border
  input  logic [3:0]       read_x,
  input  logic             read_y,
  input  logic [5:0]       read_fx,
  input  logic [5:0]       read_fy,
  output logic             output_credit,

  output logic [7:0]       view_tdata,
  output logic             view_tvalid,
  output logic             view_tuser,
  output logic             view_tlast,
  input  logic             view_tready
);

  localparam int INDEX_BITS = $clog2(OUTPUT_DEPTH);

  // LATCHED CONFIGURATION
  logic [7:0] border_value;
  logic [9:0] last_column;
  logic [8:0] last_row;

  always_ff @(posedge clk) begin
    if (start) begin
      border_value <= border;
      last_column <= view_width - 10'd1;
      last_row <= view_height - 9'd1;
    end
  end

  // BYTE SELECT
  // Banks {r, 1} and {r, 0} form the 16-pixel window of bank row r, indexed by x[3:0]; the pixel
  // right of byte 15 is byte 0 of the next word, which the cache read from the other bank.
  logic [3:0]   x_next;
  logic [127:0] window [2];
  logic [7:0]   near_pixel [2];
  logic [7:0]   far_pixel [2];
  logic [7:0]   position_raw [4];
  logic [7:0]   position_pixel [4];

  assign x_next = read_x + 4'd1;

  for (genvar r = 0; r < 2; r++) begin : g_window
    assign window[r] = {read_data[2 * r + 1], read_data[2 * r]};
    assign near_pixel[r] = window[r][8 * read_x +: 8];
    assign far_pixel[r] = window[r][8 * x_next +: 8];
  end

  assign position_raw[0] = read_y ? near_pixel[1] : near_pixel[0];
  assign position_raw[1] = read_y ? far_pixel[1] : far_pixel[0];
  assign position_raw[2] = read_y ? near_pixel[0] : near_pixel[1];
  assign position_raw[3] = read_y ? far_pixel[0] : far_pixel[1];

  for (genvar j = 0; j < 4; j++) begin : g_substitute
    assign position_pixel[j] = read_error[j] ? border_value : position_raw[j];
  end

  logic       select_valid;
  logic       select_border;
  logic [7:0] select_pixel [4];
  logic [5:0] select_fx;
  logic [5:0] select_fy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    select_border <= read_border;
    for (int j = 0; j < 4; j++) begin
      select_pixel[j] <= position_pixel[j];
    end
    select_fx <= read_fx;
    select_fy <= read_fy;
  end

  // HORIZONTAL BLEND
  // p0 * (64 - f) + p1 * f is computed as p0 * 64 + (p1 - p0) * f
  logic               row_valid;
  logic               row_border;
  logic [13:0]        row_top;
  logic [13:0]        row_bottom;
  logic [5:0]         row_fy;
  logic signed [8:0]  step_top;
  logic signed [8:0]  step_bottom;
  logic signed [15:0] blend_top;
  logic signed [15:0] blend_bottom;

  assign step_top = signed'({1'b0, select_pixel[1]}) - signed'({1'b0, select_pixel[0]});
  assign step_bottom = signed'({1'b0, select_pixel[3]}) - signed'({1'b0, select_pixel[2]});
  assign blend_top = signed'({2'b00, select_pixel[0], 6'd0}) + step_top * signed'({1'b0, select_fx});
  assign blend_bottom = signed'({2'b00, select_pixel[2], 6'd0}) + step_bottom * signed'({1'b0, select_fx});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_valid <= 1'b0;
    end else begin
      row_valid <= select_valid;
    end
  end

  always_ff @(posedge clk) begin
    row_border <= select_border;
    row_top <= blend_top[13:0];
    row_bottom <= blend_bottom[13:0];
    row_fy <= select_fy;
  end

  // VERTICAL BLEND, ROUND HALF UP
  logic signed [14:0] step_vertical;
  logic signed [21:0] blend_sum;
  logic [7:0]         blend_value;

  assign step_vertical = signed'({1'b0, row_bottom}) - signed'({1'b0, row_top});
  assign blend_sum = signed'({2'b00, row_top, 6'd0}) + step_vertical * signed'({1'b0, row_fy}) + 22'sd2048;
  assign blend_value = row_border ? border_value : blend_sum[19:12];

  // OUTPUT QUEUE
  // The issue stage holds one credit per entry, so the queue never overflows and view_tready stalls nothing upstream
  logic [7:0]          queue [OUTPUT_DEPTH];
  logic [INDEX_BITS:0] write_count;
  logic [INDEX_BITS:0] read_count;
  logic                load_output;
  logic [9:0]          column;
  logic [8:0]          row;
  logic                output_final;

  always_ff @(posedge clk) begin
    if (row_valid) begin
      queue[write_count[INDEX_BITS-1:0]] <= blend_value;
    end
  end

  assign load_output = (write_count != read_count) && (!view_tvalid || view_tready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_count <= '0;
      read_count <= '0;
      output_credit <= 1'b0;
    end else begin
      output_credit <= load_output;
      if (row_valid) begin
        write_count <= write_count + 1'b1;
      end
      if (load_output) begin
        read_count <= read_count + 1'b1;
      end
    end
  end

  // VIEW STREAM
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      view_tdata <= '0;
      view_tvalid <= 1'b0;
      view_tuser <= 1'b0;
      view_tlast <= 1'b0;
      output_final <= 1'b0;
      column <= '0;
      row <= '0;
    end else if (start) begin
      column <= '0;
      row <= '0;
    end else if (load_output) begin
      view_tdata <= queue[read_count[INDEX_BITS-1:0]];
      view_tvalid <= 1'b1;
      view_tuser <= (column == '0) && (row == '0);
      view_tlast <= (column == last_column);
      output_final <= (column == last_column) && (row == last_row);
      if (column == last_column) begin
        column <= '0;
        row <= row + 9'd1;
      end else begin
        column <= column + 10'd1;
      end
    end else if (view_tready) begin
      view_tvalid <= 1'b0;
    end
  end

  // BUSY
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
    end else if (view_tvalid && view_tready && output_final) begin
      busy <= 1'b0;
    end
  end

endmodule
