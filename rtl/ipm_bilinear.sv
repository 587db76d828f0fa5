// Bilinear blend of the 2x2 footprint and the top view stream.
module ipm_bilinear #(
  parameter int OUTPUT_DEPTH = 16
) (
  input  logic             clk,
  input  logic             free_clk,     // ungated clock for the unit's own register gates
  input  logic             unit_open,    // the warp engine's gate passes the clock
  input  logic             test_enable,
  input  logic             rst_n,

  input  logic             warp_start,
  input  logic [7:0]       border,
  input  logic [9:0]       view_width,
  input  logic [8:0]       view_height,
  output logic             busy,

  input  logic             read_valid,
  input  logic             read_border,
  input  logic [3:0][63:0] read_data,       // bank {y[0], x[3]}
  input  logic [3:0]       read_error,      // footprint position {dy, dx} reads as border
  input  logic [1:0][7:0]  read_near,       // byte select of pixel x in the banks of column c
  input  logic [1:0][7:0]  read_far,        // byte select of pixel x+1 in the banks of column c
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
  logic       config_clk;

  ipm_clock_gate config_gate (
    .clk(free_clk),
    .rst_n(1'b1),
    .enable(unit_open && !busy),
    .test_enable(test_enable),
    .gated_clk(config_clk)
  );

  always_ff @(posedge config_clk) begin
    border_value <= border;
    last_column <= view_width - 10'd1;
    last_row <= view_height - 9'd1;
  end

  // BYTE SELECT
  // Each bank gives the bytes that its one-hot selects pick, zero when it holds neither pixel;
  // the two banks of a bank row are then ORed. Bank row y[0] holds the top pixels.
  logic [7:0] near_byte [4];
  logic [7:0] far_byte [4];
  logic [7:0] row_near [2];
  logic [7:0] row_far [2];
  logic [7:0] position_raw [4];
  logic [7:0] position_pixel [4];

  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic [63:0] data;

    assign data = read_data[b];

    always_comb begin
      near_byte[b] = '0;
      far_byte[b] = '0;
      for (int i = 0; i < 8; i++) begin
        near_byte[b] = near_byte[b] | (data[8 * i +: 8] & {8{read_near[b % 2][i]}});
        far_byte[b] = far_byte[b] | (data[8 * i +: 8] & {8{read_far[b % 2][i]}});
      end
    end
  end

  for (genvar r = 0; r < 2; r++) begin : g_row
    assign row_near[r] = near_byte[2 * r] | near_byte[2 * r + 1];
    assign row_far[r] = far_byte[2 * r] | far_byte[2 * r + 1];
  end

  assign position_raw[0] = read_y ? row_near[1] : row_near[0];
  assign position_raw[1] = read_y ? row_far[1] : row_far[0];
  assign position_raw[2] = read_y ? row_near[0] : row_near[1];
  assign position_raw[3] = read_y ? row_far[0] : row_far[1];

  for (genvar j = 0; j < 4; j++) begin : g_substitute
    assign position_pixel[j] = read_error[j] ? border_value : position_raw[j];
  end

  logic              select_valid;
  logic              select_border;
  logic [7:0]        select_left [2];     // left pixel of the top and bottom row
  logic signed [8:0] select_step [2];     // right pixel less left pixel
  logic [5:0]        select_fx;
  logic [5:0]        select_fy;
  logic              select_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= read_valid;
    end
  end

  // Each stage loads only with a pixel, because the next stage reads it only behind its valid flag
  ipm_clock_gate select_gate (
    .clk(free_clk),
    .rst_n(1'b1),
    .enable(unit_open && read_valid),
    .test_enable(test_enable),
    .gated_clk(select_clk)
  );

  always_ff @(posedge select_clk) begin
    select_border <= read_border;
    for (int r = 0; r < 2; r++) begin
      select_left[r] <= position_pixel[2 * r];
      select_step[r] <= signed'({1'b0, position_pixel[2 * r + 1]}) - signed'({1'b0, position_pixel[2 * r]});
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
  logic signed [15:0] blend_top;
  logic signed [15:0] blend_bottom;
  logic               horizontal_clk;

  assign blend_top = signed'({2'b00, select_left[0], 6'd0}) + select_step[0] * signed'({1'b0, select_fx});
  assign blend_bottom = signed'({2'b00, select_left[1], 6'd0}) + select_step[1] * signed'({1'b0, select_fx});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_valid <= 1'b0;
    end else begin
      row_valid <= select_valid;
    end
  end

  ipm_clock_gate horizontal_gate (
    .clk(free_clk),
    .rst_n(1'b1),
    .enable(unit_open && select_valid),
    .test_enable(test_enable),
    .gated_clk(horizontal_clk)
  );

  always_ff @(posedge horizontal_clk) begin
    row_border <= select_border;
    row_top <= blend_top[13:0];
    row_bottom <= blend_bottom[13:0];
    row_fy <= select_fy;
  end

  // VERTICAL STEP
  logic               vertical_valid;
  logic               vertical_border;
  logic [13:0]        vertical_top;
  logic signed [14:0] vertical_step;
  logic [5:0]         vertical_fy;
  logic               vertical_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vertical_valid <= 1'b0;
    end else begin
      vertical_valid <= row_valid;
    end
  end

  ipm_clock_gate vertical_gate (
    .clk(free_clk),
    .rst_n(1'b1),
    .enable(unit_open && row_valid),
    .test_enable(test_enable),
    .gated_clk(vertical_clk)
  );

  always_ff @(posedge vertical_clk) begin
    vertical_border <= row_border;
    vertical_top <= row_top;
    vertical_step <= signed'({1'b0, row_bottom}) - signed'({1'b0, row_top});
    vertical_fy <= row_fy;
  end

  // VERTICAL PRODUCT
  logic               product_valid;
  logic               product_border;
  logic [13:0]        product_top;
  logic signed [20:0] product_step;
  logic               product_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= vertical_valid;
    end
  end

  ipm_clock_gate product_gate (
    .clk(free_clk),
    .rst_n(1'b1),
    .enable(unit_open && vertical_valid),
    .test_enable(test_enable),
    .gated_clk(product_clk)
  );

  always_ff @(posedge product_clk) begin
    product_border <= vertical_border;
    product_top <= vertical_top;
    product_step <= vertical_step * signed'({1'b0, vertical_fy});
  end

  // VERTICAL BLEND, ROUND HALF UP
  logic signed [21:0] blend_sum;
  logic               blend_valid;
  logic [7:0]         blend_value;
  logic               blend_clk;

  assign blend_sum = signed'({2'b00, product_top, 6'd0}) + 22'(product_step) + 22'sd2048;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      blend_valid <= 1'b0;
    end else begin
      blend_valid <= product_valid;
    end
  end

  ipm_clock_gate blend_gate (
    .clk(free_clk),
    .rst_n(1'b1),
    .enable(unit_open && product_valid),
    .test_enable(test_enable),
    .gated_clk(blend_clk)
  );

  always_ff @(posedge blend_clk) begin
    blend_value <= product_border ? border_value : blend_sum[19:12];
  end

  // OUTPUT QUEUE
  // The issue stage holds one credit per entry, so the queue never overflows and view_tready stalls
  // nothing upstream. Each entry carries its row-end and last-pixel flags, and the fill level is a
  // register with a nonempty flag, so view_tready only meets the last gate of the stream's enables.
  typedef struct packed {
    logic       final_pixel;
    logic       row_end;
    logic [7:0] data;
  } output_t;

  output_t             queue [OUTPUT_DEPTH];
  logic [INDEX_BITS:0] write_count;
  logic [INDEX_BITS:0] read_count;
  logic [INDEX_BITS:0] level;
  logic                nonempty;
  logic                load_output;
  logic [9:0]          column;
  logic [8:0]          row;
  logic                first_pending;
  logic                output_final;
  output_t             head;
  output_t             entry;
  logic                row_clk;

  assign entry = '{(column == last_column) && (row == last_row), column == last_column, blend_value};

  for (genvar i = 0; i < OUTPUT_DEPTH; i++) begin : g_entry
    logic    entry_clk;
    output_t stored;

    ipm_clock_gate entry_gate (
      .clk(free_clk),
      .rst_n(1'b1),
      .enable(unit_open && blend_valid && (write_count[INDEX_BITS-1:0] == INDEX_BITS'(i))),
      .test_enable(test_enable),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= entry;
    end

    assign queue[i] = stored;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      column <= '0;
    end else if (!busy) begin
      column <= '0;
    end else if (blend_valid) begin
      if (column == last_column) begin
        column <= '0;
      end else begin
        column <= column + 10'd1;
      end
    end
  end

  ipm_clock_gate row_gate (
    .clk(free_clk),
    .rst_n(1'b1),
    .enable(unit_open && (!busy || (blend_valid && (column == last_column)))),
    .test_enable(test_enable),
    .gated_clk(row_clk)
  );

  always_ff @(posedge row_clk or negedge rst_n) begin
    if (!rst_n) begin
      row <= '0;
    end else if (!busy) begin
      row <= '0;
    end else begin
      row <= row + 9'd1;
    end
  end

  assign head = queue[read_count[INDEX_BITS-1:0]];
  assign load_output = nonempty && (!view_tvalid || view_tready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_count <= '0;
      read_count <= '0;
      level <= '0;
      nonempty <= 1'b0;
      output_credit <= 1'b0;
    end else begin
      output_credit <= load_output;
      if (blend_valid) begin
        write_count <= write_count + 1'b1;
      end
      if (load_output) begin
        read_count <= read_count + 1'b1;
      end
      if (blend_valid && !load_output) begin
        level <= level + 1'b1;
      end else if (load_output && !blend_valid) begin
        level <= level - 1'b1;
      end
      nonempty <= blend_valid || (load_output ? (level != (INDEX_BITS + 1)'(1)) : (level != '0));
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
    end else if (load_output) begin
      view_tdata <= head.data;
      view_tvalid <= 1'b1;
      view_tuser <= first_pending;
      view_tlast <= head.row_end;
      output_final <= head.final_pixel;
    end else if (view_tready) begin
      view_tvalid <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_pending <= 1'b0;
    end else if (!busy) begin
      first_pending <= 1'b1;
    end else if (load_output) begin
      first_pending <= 1'b0;
    end
  end

  // BUSY
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else if (warp_start && !busy) begin
      busy <= 1'b1;
    end else if (view_tvalid && view_tready && output_final) begin
      busy <= 1'b0;
    end
  end

endmodule
