// Warp coordinates: projective source position of each view pixel.
module ipm_warp_coord #(
  parameter int CREDITS = 24
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             start,
  input  logic [8:0][23:0] homography,
  input  logic [9:0]       view_width,
  input  logic [8:0]       view_height,
  input  logic             credit_return,   // one lookahead entry freed

  output logic             coord_valid,
  output logic             coord_border,
  output logic [10:0]      coord_xi,
  output logic [10:0]      coord_yi,
  output logic [5:0]       coord_fx,
  output logic [5:0]       coord_fy
);

  localparam int DIVIDE_STAGES = 11;
  localparam int CREDIT_BITS = $clog2(CREDITS + 1);
  localparam logic [17:0] X_LIMIT = 18'(1919 * 64);
  localparam logic [17:0] Y_LIMIT = 18'(1079 * 64);

  // ARITHMETIC
  // Trial subtractions are written as borrow ripples: 27 bits fit the cycle, and a prefix
  // adder would double the size of each divider stage
  function automatic logic [26:0] ripple_subtract(input logic [26:0] minuend, input logic [26:0] subtrahend);
    logic borrow;
    borrow = 1'b0;
    for (int i = 0; i < 27; i++) begin
      ripple_subtract[i] = minuend[i] ^ subtrahend[i] ^ borrow;
      borrow = (!minuend[i] && (subtrahend[i] || borrow)) || (subtrahend[i] && borrow);
    end
  endfunction

  // Booth rows of a 22-bit multiplier and a 24-bit multiplicand, product modulo 2^46. Each row
  // carries an inverted sign bit in place of its sign extension; the offset row holds the rest.
  localparam logic [45:0] BOOTH_OFFSET = 46'h1555_5600_0000;

  // Rows are kept as flat vectors of 46-bit fields, row k at bits [46k +: 46]
  function automatic logic [13*46-1:0] booth_rows(input logic [21:0] multiplier, input logic [23:0] multiplicand);
    logic [24:0] bits;
    logic [45:0] negative;
    bits = {2'b00, multiplier, 1'b0};
    negative = '0;
    booth_rows = '0;
    for (int k = 0; k < 12; k++) begin
      logic [2:0]  group;
      logic        one;
      logic        two;
      logic        minus;
      logic [24:0] magnitude;
      logic [24:0] partial;
      group = bits[2 * k +: 3];
      one = group[0] ^ group[1];
      two = (group == 3'b011) || (group == 3'b100);
      minus = group[2] && !(group[1] && group[0]);
      magnitude = one ? {1'b0, multiplicand} : (two ? {multiplicand, 1'b0} : 25'd0);
      partial = minus ? ~magnitude : magnitude;
      booth_rows[46 * k +: 46] = 46'({!minus, partial}) << (2 * k);
      negative[2 * k] = minus;
    end
    booth_rows[46 * 12 +: 46] = negative | BOOTH_OFFSET;
  endfunction

  function automatic logic [2*46-1:0] carry_save(input logic [45:0] a, input logic [45:0] b, input logic [45:0] c);
    logic [45:0] carry;
    carry = (a & b) | (a & c) | (b & c);
    carry_save = {carry[44:0], 1'b0, a ^ b ^ c};
  endfunction

  // Wallace reduction 13 -> 9 -> 6 -> 4 -> 3 -> 2
  function automatic logic [2*46-1:0] reduce_rows(input logic [13*46-1:0] rows);
    logic [9*46-1:0] level1;
    logic [6*46-1:0] level2;
    logic [4*46-1:0] level3;
    logic [3*46-1:0] level4;
    for (int g = 0; g < 4; g++) begin
      level1[92 * g +: 92] = carry_save(rows[138 * g +: 46], rows[138 * g + 46 +: 46], rows[138 * g + 92 +: 46]);
    end
    level1[8 * 46 +: 46] = rows[12 * 46 +: 46];
    for (int g = 0; g < 3; g++) begin
      level2[92 * g +: 92] = carry_save(level1[138 * g +: 46], level1[138 * g + 46 +: 46], level1[138 * g + 92 +: 46]);
    end
    for (int g = 0; g < 2; g++) begin
      level3[92 * g +: 92] = carry_save(level2[138 * g +: 46], level2[138 * g + 46 +: 46], level2[138 * g + 92 +: 46]);
    end
    level4[0 +: 92] = carry_save(level3[0 +: 46], level3[46 +: 46], level3[92 +: 46]);
    level4[92 +: 46] = level3[138 +: 46];
    reduce_rows = carry_save(level4[0 +: 46], level4[46 +: 46], level4[92 +: 46]);
  endfunction

  // LATCHED HOMOGRAPHY AND VIEW SIZE
  logic signed [23:0] column_step_x;
  logic signed [23:0] row_step_x;
  logic signed [23:0] column_step_y;
  logic signed [23:0] row_step_y;
  logic signed [23:0] column_step_w;
  logic signed [23:0] row_step_w;
  logic [9:0]         last_column;
  logic [8:0]         last_row;

  always_ff @(posedge clk) begin
    if (start) begin
      column_step_x <= homography[0];
      row_step_x <= homography[1];
      column_step_y <= homography[3];
      row_step_y <= homography[4];
      column_step_w <= homography[6];
      row_step_w <= homography[7];
      last_column <= view_width - 10'd1;
      last_row <= view_height - 9'd1;
    end
  end

  // PIXEL ISSUE
  logic                   running;
  logic [9:0]             column;
  logic [8:0]             row;
  logic                   at_row_end;
  logic [CREDIT_BITS-1:0] credits;
  logic                   issue;
  logic [9:0]             next_column;

  assign issue = running && (credits != '0);
  assign next_column = at_row_end ? 10'd0 : column + 10'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      column <= '0;
      row <= '0;
      at_row_end <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
      column <= '0;
      row <= '0;
      at_row_end <= (view_width == 10'd1);
    end else if (issue) begin
      column <= next_column;
      at_row_end <= (next_column == last_column);
      if (at_row_end) begin
        row <= row + 9'd1;
        if (row == last_row) begin
          running <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credits <= CREDIT_BITS'(CREDITS);
    end else begin
      credits <= credits + CREDIT_BITS'(credit_return) - CREDIT_BITS'(issue);
    end
  end

  // W GENERATOR
  // Each generator holds the current value and the start of the next row, so no operand mux
  // sits in front of its adders
  logic signed [35:0] w_next_row;
  logic signed [35:0] w_value;

  always_ff @(posedge clk) begin
    if (start) begin
      w_value <= 36'(signed'(homography[8]));
      w_next_row <= 36'(signed'(homography[8])) + 36'(signed'(homography[7]));
    end else if (issue) begin
      if (at_row_end) begin
        w_value <= w_next_row;
        w_next_row <= w_next_row + 36'(row_step_w);
      end else begin
        w_value <= w_value + 36'(column_step_w);
      end
    end
  end

  // LEADING ONE OF W
  logic        s1_valid;
  logic        s1_border;
  logic        s1_row_end;
  logic [34:0] s1_w;
  logic [5:0]  s1_exponent;
  logic [5:0]  w_exponent;

  always_comb begin
    w_exponent = '0;
    for (int i = 0; i < 35; i++) begin
      if (w_value[i]) begin
        w_exponent = 6'(i);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    s1_border <= w_value[35] || (w_value == '0);
    s1_row_end <= at_row_end;
    s1_w <= w_value[34:0];
    s1_exponent <= w_exponent;
  end

  // NORMALIZATION
  logic        s2_valid;
  logic        s2_border;
  logic        s2_row_end;
  logic [5:0]  s2_exponent;
  logic [23:0] s2_mantissa;
  logic [57:0] w_aligned;

  // m = W shifted so that its leading one lands on bit 23
  assign w_aligned = {s1_w, 23'd0} >> s1_exponent;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    s2_border <= s1_border;
    s2_row_end <= s1_row_end;
    s2_exponent <= s1_exponent;
    s2_mantissa <= w_aligned[23:0];
  end

  // RECIPROCAL SETUP
  // The leading quotient bit is always 1, and m = 2^23 runs to all ones, which is the saturated value
  logic        s3_valid;
  logic        s3_border;
  logic        s3_row_end;
  logic [5:0]  s3_exponent;
  logic [23:0] s3_divisor;
  logic [25:0] s3_divisor3;
  logic [23:0] s3_partial;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    s3_border <= s2_border;
    s3_row_end <= s2_row_end;
    s3_exponent <= s2_exponent;
    s3_divisor <= s2_mantissa;
    s3_divisor3 <= 26'(s2_mantissa) + {1'b0, s2_mantissa, 1'b0};
    s3_partial <= 24'(25'h100_0000 - 25'(s2_mantissa));
  end

  // RADIX-4 DIVIDER STAGES
  logic        divide_valid [DIVIDE_STAGES];
  logic        divide_border [DIVIDE_STAGES];
  logic        divide_row_end [DIVIDE_STAGES];
  logic [5:0]  divide_exponent [DIVIDE_STAGES];
  logic [23:0] divide_divisor [DIVIDE_STAGES];
  logic [25:0] divide_divisor3 [DIVIDE_STAGES];
  logic [23:0] divide_partial [DIVIDE_STAGES];
  logic [21:0] divide_quotient [DIVIDE_STAGES];

  for (genvar k = 0; k < DIVIDE_STAGES; k++) begin : g_divide
    logic        in_valid;
    logic        in_border;
    logic        in_row_end;
    logic [5:0]  in_exponent;
    logic [23:0] in_divisor;
    logic [25:0] in_divisor3;
    logic [23:0] in_partial;
    logic [21:0] in_quotient;
    logic [26:0] shifted;
    logic [26:0] minus_one;
    logic [26:0] minus_two;
    logic [26:0] minus_three;
    logic [1:0]  digit;
    logic [23:0] remainder;

    if (k == 0) begin : g_first
      assign in_valid = s3_valid;
      assign in_border = s3_border;
      assign in_row_end = s3_row_end;
      assign in_exponent = s3_exponent;
      assign in_divisor = s3_divisor;
      assign in_divisor3 = s3_divisor3;
      assign in_partial = s3_partial;
      assign in_quotient = '0;
    end else begin : g_next
      assign in_valid = divide_valid[k-1];
      assign in_border = divide_border[k-1];
      assign in_row_end = divide_row_end[k-1];
      assign in_exponent = divide_exponent[k-1];
      assign in_divisor = divide_divisor[k-1];
      assign in_divisor3 = divide_divisor3[k-1];
      assign in_partial = divide_partial[k-1];
      assign in_quotient = divide_quotient[k-1];
    end

    // Trial subtractions of 4P - d*m; the remainder stays at or below m
    assign shifted = {1'b0, in_partial, 2'b00};
    assign minus_one = ripple_subtract(shifted, 27'(in_divisor));
    assign minus_two = ripple_subtract(shifted, {2'b00, in_divisor, 1'b0});
    assign minus_three = ripple_subtract(shifted, 27'(in_divisor3));

    assign digit = !minus_three[26] ? 2'd3 : (!minus_two[26] ? 2'd2 : (!minus_one[26] ? 2'd1 : 2'd0));
    assign remainder = !minus_three[26] ? minus_three[23:0]
                     : (!minus_two[26] ? minus_two[23:0] : (!minus_one[26] ? minus_one[23:0] : shifted[23:0]));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        divide_valid[k] <= 1'b0;
      end else begin
        divide_valid[k] <= in_valid;
      end
    end

    always_ff @(posedge clk) begin
      divide_border[k] <= in_border;
      divide_row_end[k] <= in_row_end;
      divide_exponent[k] <= in_exponent;
      divide_divisor[k] <= in_divisor;
      divide_divisor3[k] <= in_divisor3;
      divide_partial[k] <= remainder;
      divide_quotient[k] <= {in_quotient[19:0], digit};
    end
  end

  // X AND Y GENERATOR
  // X and Y are generated a second time in step with the divider output instead of riding through it
  localparam int LAST = DIVIDE_STAGES - 1;

  logic               xy_step;
  logic               xy_row_end;
  logic signed [35:0] x_next_row;
  logic signed [35:0] x_value;
  logic signed [35:0] y_next_row;
  logic signed [35:0] y_value;

  assign xy_step = divide_valid[LAST];
  assign xy_row_end = divide_row_end[LAST];

  always_ff @(posedge clk) begin
    if (start) begin
      x_value <= 36'(signed'(homography[2]));
      x_next_row <= 36'(signed'(homography[2])) + 36'(signed'(homography[1]));
      y_value <= 36'(signed'(homography[5]));
      y_next_row <= 36'(signed'(homography[5])) + 36'(signed'(homography[4]));
    end else if (xy_step) begin
      if (xy_row_end) begin
        x_value <= x_next_row;
        x_next_row <= x_next_row + 36'(row_step_x);
        y_value <= y_next_row;
        y_next_row <= y_next_row + 36'(row_step_y);
      end else begin
        x_value <= x_value + 36'(column_step_x);
        y_value <= y_value + 36'(column_step_y);
      end
    end
  end

  // EXACT SHIFT AND LAST QUOTIENT BIT
  // X >>> (e - 15) for any sign of the shift equals (X << 15) >>> e. Since r >= 2^23, a shifted
  // value below 0 or at or above 2^22 always lands outside the frame, so only 22 bits are multiplied.
  logic signed [50:0] x_shifted;
  logic signed [50:0] y_shifted;
  logic               x_outside;
  logic               y_outside;
  logic [24:0]        last_trial;

  assign x_shifted = signed'({x_value, 15'd0}) >>> divide_exponent[LAST];
  assign y_shifted = signed'({y_value, 15'd0}) >>> divide_exponent[LAST];
  assign x_outside = |x_shifted[50:22];
  assign y_outside = |y_shifted[50:22];
  assign last_trial = {divide_partial[LAST], 1'b0} - 25'(divide_divisor[LAST]);

  logic        multiply_valid;
  logic        multiply_border;
  logic [23:0] multiply_reciprocal;
  logic [21:0] multiply_x;
  logic [21:0] multiply_y;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      multiply_valid <= 1'b0;
    end else begin
      multiply_valid <= divide_valid[LAST];
    end
  end

  always_ff @(posedge clk) begin
    multiply_border <= divide_border[LAST] || x_outside || y_outside;
    multiply_reciprocal <= {1'b1, divide_quotient[LAST], !last_trial[24]};
    multiply_x <= x_shifted[21:0];
    multiply_y <= y_shifted[21:0];
  end

  // PRODUCT ROWS
  // Radix-4 Booth rows of the shifted coordinate times r, reduced to carry-save form. Only the
  // carry out of the low 28 bits is kept, since x_q6 is bits [45:28] of the product.
  logic [91:0] x_rows;
  logic [91:0] y_rows;
  logic [28:0] x_low;
  logic [28:0] y_low;

  assign x_rows = reduce_rows(booth_rows(multiply_x, multiply_reciprocal));
  assign y_rows = reduce_rows(booth_rows(multiply_y, multiply_reciprocal));
  assign x_low = {1'b0, x_rows[27:0]} + {1'b0, x_rows[73:46]};
  assign y_low = {1'b0, y_rows[27:0]} + {1'b0, y_rows[73:46]};

  logic        product_valid;
  logic        product_border;
  logic [17:0] product_x_sum;
  logic [17:0] product_x_carry;
  logic        product_x_low_carry;
  logic [17:0] product_y_sum;
  logic [17:0] product_y_carry;
  logic        product_y_low_carry;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= multiply_valid;
    end
  end

  always_ff @(posedge clk) begin
    product_border <= multiply_border;
    product_x_sum <= x_rows[45:28];
    product_x_carry <= x_rows[91:74];
    product_x_low_carry <= x_low[28];
    product_y_sum <= y_rows[45:28];
    product_y_carry <= y_rows[91:74];
    product_y_low_carry <= y_low[28];
  end

  // PRODUCT SUM AND FRAME BORDER
  logic [17:0] x_q6;
  logic [17:0] y_q6;
  logic        outside;

  assign x_q6 = product_x_sum + product_x_carry + 18'(product_x_low_carry);
  assign y_q6 = product_y_sum + product_y_carry + 18'(product_y_low_carry);
  assign outside = (x_q6 >= X_LIMIT) || (y_q6 >= Y_LIMIT);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coord_valid <= 1'b0;
    end else begin
      coord_valid <= product_valid;
    end
  end

  always_ff @(posedge clk) begin
    coord_border <= product_border || outside;
    coord_xi <= x_q6[16:6];
    coord_yi <= y_q6[16:6];
    coord_fx <= x_q6[5:0];
    coord_fy <= y_q6[5:0];
  end

endmodule
