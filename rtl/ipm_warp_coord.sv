// Warp coordinates: projective source position of each view pixel.
module ipm_warp_coord #(
  parameter int CREDITS = 24
) (
  input  logic             clk,
  input  logic             free_clk,     // ungated clock for the unit's own register gates
  input  logic             unit_open,    // the warp engine's gate passes the clock
  input  logic             test_enable,
  input  logic             rst_n,

  input  logic             start,
  input  logic             busy,            // configuration and generators load while low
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
  localparam int LAST = DIVIDE_STAGES - 1;
  localparam int CREDIT_BITS = $clog2(CREDITS + 1);
  localparam logic [17:0] X_LIMIT = 18'(1919 * 64);
  localparam logic [17:0] Y_LIMIT = 18'(1079 * 64);

  // ARITHMETIC
  // Radix-4 SRT digit -2 .. 2 from an estimate of four times the residual in sixteenths, which
  // lies at most one sixteenth below the true value, and the divisor interval (its three bits
  // below the leading one). Each threshold is the least estimate for which the digit or a larger
  // one keeps the residual within 2/3 of the divisor. The table and the estimates below were
  // checked against floor(2^47 / m) for every mantissa.
  function automatic logic [2:0] select_digit(input logic signed [6:0] estimate, input logic [2:0] interval);
    logic signed [6:0] two;
    logic signed [6:0] one;
    logic signed [6:0] zero;
    logic signed [6:0] minus_one;
    case (interval)
      3'd0: begin two = 7'sd12; one = 7'sd3; zero = -7'sd5; minus_one = -7'sd13; end
      3'd1: begin two = 7'sd14; one = 7'sd4; zero = -7'sd6; minus_one = -7'sd15; end
      3'd2: begin two = 7'sd15; one = 7'sd4; zero = -7'sd6; minus_one = -7'sd16; end
      3'd3: begin two = 7'sd16; one = 7'sd4; zero = -7'sd7; minus_one = -7'sd18; end
      3'd4: begin two = 7'sd18; one = 7'sd5; zero = -7'sd8; minus_one = -7'sd20; end
      3'd5: begin two = 7'sd19; one = 7'sd5; zero = -7'sd8; minus_one = -7'sd21; end
      3'd6: begin two = 7'sd20; one = 7'sd5; zero = -7'sd9; minus_one = -7'sd23; end
      default: begin two = 7'sd22; one = 7'sd6; zero = -7'sd10; minus_one = -7'sd25; end
    endcase
    // {negative, magnitude two, magnitude one}
    if (estimate >= two) begin
      select_digit = 3'b010;
    end else if (estimate >= one) begin
      select_digit = 3'b001;
    end else if (estimate >= zero) begin
      select_digit = 3'b000;
    end else if (estimate >= minus_one) begin
      select_digit = 3'b101;
    end else begin
      select_digit = 3'b110;
    end
  endfunction

  // A digit travels with its subtract flag, {subtract, negative, magnitude two, magnitude one}, so
  // the flag drives the residual adder straight from a register. Each digit is also kept a second
  // time, inverted so that synthesis does not merge the two copies; each copy drives half the adder.
  function automatic logic [3:0] with_subtract(input logic [2:0] digit);
    with_subtract = {!digit[2] && (digit[1] || digit[0]), digit};
  endfunction

  // Radix-4 Booth digits of a 22-bit multiplier, digit k at bits [3k +: 3] as {minus, two, one}
  function automatic logic [35:0] booth_digits(input logic [21:0] multiplier);
    logic [24:0] bits;
    bits = {2'b00, multiplier, 1'b0};
    for (int k = 0; k < 12; k++) begin
      logic [2:0] group;
      group = bits[2 * k +: 3];
      booth_digits[3 * k] = group[0] ^ group[1];
      booth_digits[3 * k + 1] = (group == 3'b011) || (group == 3'b100);
      booth_digits[3 * k + 2] = group[2] && !(group[1] && group[0]);
    end
  endfunction

  // Booth rows of the digits and a 24-bit multiplicand, product modulo 2^46. Each row carries an
  // inverted sign bit in place of its sign extension; the offset row holds the rest.
  localparam logic [45:0] BOOTH_OFFSET = 46'h1555_5600_0000;

  // Rows are kept as flat vectors of 46-bit fields, row k at bits [46k +: 46]
  function automatic logic [13*46-1:0] booth_rows(input logic [35:0] digits, input logic [23:0] multiplicand);
    logic [45:0] negative;
    negative = '0;
    booth_rows = '0;
    for (int k = 0; k < 12; k++) begin
      logic [24:0] magnitude;
      logic [24:0] partial;
      magnitude = digits[3 * k] ? {1'b0, multiplicand} : (digits[3 * k + 1] ? {multiplicand, 1'b0} : 25'd0);
      partial = digits[3 * k + 2] ? ~magnitude : magnitude;
      booth_rows[46 * k +: 46] = 46'({!digits[3 * k + 2], partial}) << (2 * k);
      negative[2 * k] = digits[3 * k + 2];
    end
    booth_rows[46 * 12 +: 46] = negative | BOOTH_OFFSET;
  endfunction

  // Generate and propagate of the carry out of a 4-bit group of two rows
  function automatic logic [1:0] group_carry(input logic [3:0] a, input logic [3:0] b);
    logic [3:0] generate_bits;
    logic [3:0] propagate_bits;
    generate_bits = a & b;
    propagate_bits = a | b;
    group_carry[1] = generate_bits[3] || (propagate_bits[3] && generate_bits[2])
                   || (&propagate_bits[3:2] && generate_bits[1]) || (&propagate_bits[3:1] && generate_bits[0]);
    group_carry[0] = &propagate_bits;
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
  // Configuration and generators load while the engine is idle, from a local copy of that state,
  // so that the wide load enables start at a flop of this unit. The warp begins two cycles after
  // the start pulse: the next-row registers take their first step in between.
  logic               loading;
  logic               start_step;
  logic signed [23:0] column_step_x;
  logic signed [23:0] row_step_x;
  logic signed [23:0] column_step_y;
  logic signed [23:0] row_step_y;
  logic signed [23:0] column_step_w;
  logic signed [23:0] row_step_w;
  logic [9:0]         last_column;
  logic [8:0]         last_row;
  logic               single_column;
  logic               config_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loading <= 1'b1;
      start_step <= 1'b0;
    end else begin
      loading <= !busy;
      start_step <= start;
    end
  end

  ipm_clock_gate config_gate (
    .clk(free_clk),
    .rst_n(1'b1),
    .enable(unit_open && loading),
    .test_enable(test_enable),
    .gated_clk(config_clk)
  );

  always_ff @(posedge config_clk) begin
    column_step_x <= homography[0];
    row_step_x <= homography[1];
    column_step_y <= homography[3];
    row_step_y <= homography[4];
    column_step_w <= homography[6];
    row_step_w <= homography[7];
    last_column <= view_width - 10'd1;
    last_row <= view_height - 9'd1;
    single_column <= (view_width == 10'd1);
  end

  // PIXEL ISSUE
  logic                   running;
  logic [9:0]             remaining;        // columns left in the row after this one
  logic [8:0]             row;
  logic                   at_row_end;
  logic                   at_last_row;
  logic [CREDIT_BITS-1:0] credits;
  logic                   credit_available;
  logic                   issue;
  logic                   running_next;
  logic                   at_row_end_next;
  logic                   credit_available_next;
  logic                   row_clk;

  assign issue = running && credit_available;

  // An issue needs a credit, so the count is nonzero whenever one is taken
  assign credit_available_next = credit_return || (issue ? (credits != CREDIT_BITS'(1)) : (credits != '0));

  always_comb begin
    running_next = running;
    at_row_end_next = at_row_end;
    if (start_step) begin
      running_next = 1'b1;
      at_row_end_next = single_column;
    end else if (issue) begin
      at_row_end_next = at_row_end ? single_column : (remaining == 10'd1);
      if (at_row_end && at_last_row) begin
        running_next = 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      remaining <= '0;
      at_row_end <= 1'b0;
      credits <= CREDIT_BITS'(CREDITS);
      credit_available <= 1'b1;
    end else begin
      running <= running_next;
      at_row_end <= at_row_end_next;
      credits <= credits + CREDIT_BITS'(credit_return) - CREDIT_BITS'(issue);
      credit_available <= credit_available_next;
      if (start_step) begin
        remaining <= last_column;
      end else if (issue) begin
        remaining <= at_row_end ? last_column : remaining - 10'd1;
      end
    end
  end

  ipm_clock_gate row_gate (
    .clk(free_clk),
    .rst_n(1'b1),
    .enable(unit_open && (start_step || (issue && at_row_end))),
    .test_enable(test_enable),
    .gated_clk(row_clk)
  );

  always_ff @(posedge row_clk or negedge rst_n) begin
    if (!rst_n) begin
      row <= '0;
      at_last_row <= 1'b0;
    end else if (start_step) begin
      row <= '0;
      at_last_row <= (last_row == 9'd0);
    end else begin
      row <= row + 9'd1;
      at_last_row <= (row + 9'd1 == last_row);
    end
  end

  // W GENERATOR
  // Each generator holds the current value and the start of the next row, so no operand mux
  // sits in front of its adders. Their load enables are registers formed a cycle ahead, and an
  // enabled register that does not step is loading.
  logic               w_enable;
  logic               w_row_enable;
  logic               w_row_step;
  logic               w_load;
  logic               w_loaded;
  logic               w_clk;
  logic               w_row_clk;
  logic signed [35:0] w_next_row;
  logic signed [35:0] w_value;

  // Along a row W only changes when its column step is nonzero
  assign w_load = w_enable && (!issue || at_row_end || (column_step_w != '0));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      w_enable <= 1'b1;
      w_row_enable <= 1'b1;
      w_row_step <= 1'b0;
      w_loaded <= 1'b1;
    end else begin
      w_enable <= !busy || (running_next && credit_available_next);
      w_row_enable <= !busy || start || (running_next && credit_available_next && at_row_end_next);
      w_row_step <= start || (running_next && credit_available_next && at_row_end_next);
      w_loaded <= w_load;
    end
  end

  ipm_clock_gate w_gate (
    .clk(free_clk),
    .rst_n(1'b1),
    .enable(unit_open && w_load),
    .test_enable(test_enable),
    .gated_clk(w_clk)
  );

  ipm_clock_gate w_row_gate (
    .clk(free_clk),
    .rst_n(1'b1),
    .enable(unit_open && w_row_enable),
    .test_enable(test_enable),
    .gated_clk(w_row_clk)
  );

  always_ff @(posedge w_clk) begin
    w_value <= !issue ? 36'(signed'(homography[8])) : (at_row_end ? w_next_row : w_value + 36'(column_step_w));
  end

  always_ff @(posedge w_row_clk) begin
    w_next_row <= !w_row_step ? 36'(signed'(homography[8])) : w_next_row + 36'(row_step_w);
  end

  // LEADING ONE OF W
  logic        s1_valid;
  logic        s1_border;
  logic        s1_row_end;
  logic [34:0] s1_w;
  logic [5:0]  s1_exponent;
  logic [5:0]  w_exponent;
  logic        s1_loaded;
  logic        s1_clk;

  always_comb begin
    w_exponent = '0;
    for (int i = 0; i < 35; i++) begin
      if (w_value[i]) begin
        w_exponent = 6'(i);
      end
    end
  end

  // Each stage below loads only when a register that feeds it loaded on the last edge, because it
  // would otherwise load the value it already holds. The flags reset high, so the pipeline still
  // fills while in reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_loaded <= 1'b1;
    end else begin
      s1_valid <= issue;
      s1_loaded <= w_loaded;
    end
  end

  ipm_clock_gate s1_gate (
    .clk(free_clk),
    .rst_n(1'b1),
    .enable(unit_open && w_loaded),
    .test_enable(test_enable),
    .gated_clk(s1_clk)
  );

  always_ff @(posedge clk) begin
    s1_row_end <= at_row_end;
  end

  always_ff @(posedge s1_clk) begin
    s1_border <= w_value[35] || (w_value == '0);
    s1_w <= w_value[34:0];
    s1_exponent <= w_exponent;
  end

  // NORMALIZATION
  logic        s2_valid;
  logic        s2_border;
  logic        s2_row_end;
  logic [5:0]  s2_exponent;
  logic [22:0] s2_mantissa;
  logic [57:0] w_aligned;
  logic        s2_loaded;
  logic        s2_clk;

  // m = W shifted so that its leading one lands on bit 23; that bit is not kept
  assign w_aligned = {s1_w, 23'd0} >> s1_exponent;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s2_loaded <= 1'b1;
    end else begin
      s2_valid <= s1_valid;
      s2_loaded <= s1_loaded;
    end
  end

  ipm_clock_gate s2_gate (
    .clk(free_clk),
    .rst_n(1'b1),
    .enable(unit_open && s1_loaded),
    .test_enable(test_enable),
    .gated_clk(s2_clk)
  );

  always_ff @(posedge clk) begin
    s2_row_end <= s1_row_end;
  end

  always_ff @(posedge s2_clk) begin
    s2_border <= s1_border;
    s2_exponent <= s1_exponent;
    s2_mantissa <= w_aligned[22:0];
  end

  // FIRST QUOTIENT DIGITS
  // r = floor(2^47 / m) is found as the quotient of 1/2 by d = m / 2^24 to twelve radix-4 digits.
  // The first digit is 4, 3 or 2 by the top bits of m, and the first residual 2 - q1 d is
  // -(q1 m) = (4 - q1) m - 4m modulo 2^25 in units of 2^-24. The second digit comes from the top
  // byte of m alone: 127 - ceil(q1 m[23:16] / 4) is the residual estimate, low by at most one
  // sixteenth.
  logic        s3_valid;
  logic        s3_border;
  logic        s3_row_end;
  logic [5:0]  s3_exponent;
  logic [22:0] s3_divisor;
  logic [24:0] s3_residual;
  logic [2:0]  s3_first;
  logic [3:0]  s3_digit;
  logic [3:0]  s3_digit_inverted;
  logic [2:0]  first_digit;
  logic [24:0] first_extra;
  logic [9:0]  first_product;
  logic [6:0]  second_estimate;
  logic        s3_loaded;
  logic        s3_clk;

  assign first_digit = (s2_mantissa[22:20] == 3'd0) ? 3'd4 : ((s2_mantissa[22:20] <= 3'd4) ? 3'd3 : 3'd2);
  assign first_extra = (s2_mantissa[22:20] == 3'd0) ? 25'd0
                     : ((s2_mantissa[22:20] <= 3'd4) ? {2'b01, s2_mantissa} : {1'b1, s2_mantissa, 1'b0});
  assign first_product = first_digit * {1'b1, s2_mantissa[22:16]};
  assign second_estimate = 7'd127 - 7'((first_product + 10'd3) >> 2);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
      s3_loaded <= 1'b1;
    end else begin
      s3_valid <= s2_valid;
      s3_loaded <= s2_loaded;
    end
  end

  ipm_clock_gate s3_gate (
    .clk(free_clk),
    .rst_n(1'b1),
    .enable(unit_open && s2_loaded),
    .test_enable(test_enable),
    .gated_clk(s3_clk)
  );

  always_ff @(posedge clk) begin
    s3_row_end <= s2_row_end;
  end

  always_ff @(posedge s3_clk) begin
    s3_border <= s2_border;
    s3_exponent <= s2_exponent;
    s3_divisor <= s2_mantissa;
    s3_residual <= first_extra + {~s2_mantissa, 2'b11} + 25'd1;
    s3_first <= first_digit;
    s3_digit <= with_subtract(select_digit(second_estimate, s2_mantissa[22:20]));
    s3_digit_inverted <= ~with_subtract(select_digit(second_estimate, s2_mantissa[22:20]));
  end

  // RADIX-4 SRT STAGES
  // Residual w' = 4w - q m with q in -2 .. 2, the digit chosen one stage ahead: the estimate of
  // w' is the top bits of 4w plus floor(-q m / 2^18), so no digit selection sits in front of the
  // residual adder. Digits are kept as their value modulo 4 and a sign; the quotient is the digit
  // string less the signs, and one less when the last residual is negative.
  logic        divide_valid [DIVIDE_STAGES];
  logic        divide_border [DIVIDE_STAGES];
  logic        divide_row_end [DIVIDE_STAGES];
  logic [5:0]  divide_exponent [DIVIDE_STAGES];
  logic [22:0] divide_divisor [DIVIDE_STAGES];
  logic [24:0] divide_residual [DIVIDE_STAGES];
  logic [3:0]  divide_digit [LAST];    // digit for the next stage
  logic [3:0]  divide_digit_inverted [LAST];
  logic [24:0] divide_digits [LAST];
  logic [10:0] divide_signs [LAST];
  logic        divide_loaded [DIVIDE_STAGES];
  logic        last_clk;              // clock of the last stage, also for the quotient

  for (genvar k = 0; k < DIVIDE_STAGES; k++) begin : g_divide
    logic        in_valid;
    logic        in_loaded;
    logic        in_border;
    logic        in_row_end;
    logic [5:0]  in_exponent;
    logic [22:0] in_divisor;
    logic [24:0] in_residual;
    logic [3:0]  in_digit;
    logic [3:0]  in_digit_high;      // second copy, for the upper half of the residual adder
    logic [24:0] in_digits;
    logic [10:0] in_signs;
    logic [24:0] multiple;
    logic [24:0] addend;
    logic        stage_clk;
    logic        border;
    logic [5:0]  exponent;
    logic [22:0] divisor;
    logic [24:0] residual;

    if (k == 0) begin : g_first
      assign in_valid = s3_valid;
      assign in_loaded = s3_loaded;
      assign in_border = s3_border;
      assign in_row_end = s3_row_end;
      assign in_exponent = s3_exponent;
      assign in_divisor = s3_divisor;
      assign in_residual = s3_residual;
      assign in_digit = s3_digit;
      assign in_digit_high = ~s3_digit_inverted;
      assign in_digits = 25'(s3_first);
      assign in_signs = '0;
    end else begin : g_next
      assign in_valid = divide_valid[k-1];
      assign in_loaded = divide_loaded[k-1];
      assign in_border = divide_border[k-1];
      assign in_row_end = divide_row_end[k-1];
      assign in_exponent = divide_exponent[k-1];
      assign in_divisor = divide_divisor[k-1];
      assign in_residual = divide_residual[k-1];
      assign in_digit = divide_digit[k-1];
      assign in_digit_high = ~divide_digit_inverted[k-1];
      assign in_digits = divide_digits[k-1];
      assign in_signs = divide_signs[k-1];
    end

    // The digit drives the lower half of the adder and its second copy the upper half
    assign multiple[12:0] = in_digit[1] ? {in_divisor[11:0], 1'b0} : (in_digit[0] ? in_divisor[12:0] : 13'd0);
    assign multiple[24:13] = in_digit_high[1] ? {1'b1, in_divisor[22:12]} : (in_digit_high[0] ? {2'b01, in_divisor[22:13]} : 12'd0);
    assign addend = {multiple[24:13] ^ {12{in_digit_high[3]}}, multiple[12:0] ^ {13{in_digit[3]}}};

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        divide_valid[k] <= 1'b0;
        divide_loaded[k] <= 1'b1;
      end else begin
        divide_valid[k] <= in_valid;
        divide_loaded[k] <= in_loaded;
      end
    end

    ipm_clock_gate stage_gate (
      .clk(free_clk),
      .rst_n(1'b1),
      .enable(unit_open && in_loaded),
      .test_enable(test_enable),
      .gated_clk(stage_clk)
    );

    if (k == LAST) begin : g_last
      assign last_clk = stage_clk;
    end

    always_ff @(posedge clk) begin
      divide_row_end[k] <= in_row_end;
    end

    // Each stage keeps its own registers, since the arrays would otherwise be taken as a memory
    // written on several clocks
    always_ff @(posedge stage_clk) begin
      border <= in_border;
      exponent <= in_exponent;
      divisor <= in_divisor;
      residual <= {in_residual[22:0], 2'b00} + addend + 25'(in_digit[3]);
    end

    assign divide_border[k] = border;
    assign divide_exponent[k] = exponent;
    assign divide_divisor[k] = divisor;
    assign divide_residual[k] = residual;

    // The last stage hands its digit to the quotient instead
    if (k < LAST) begin : g_digit
      logic [6:0] divisor_top;        // floor(m / 2^18)
      logic [6:0] divisor_top_up;     // ceil(m / 2^18)
      logic [6:0] twice_top;          // floor(2m / 2^18)
      logic [6:0] twice_top_up;       // ceil(2m / 2^18)
      logic [6:0] multiple_top;       // floor(-q m / 2^18)
      logic [6:0] estimate;
      logic [3:0]  digit;
      logic [3:0]  digit_inverted;
      logic [24:0] digits;
      logic [10:0] signs;

      assign divisor_top = {2'b01, in_divisor[22:18]};
      assign divisor_top_up = divisor_top + 7'(|in_divisor[17:0]);
      assign twice_top = {1'b1, in_divisor[22:17]};
      assign twice_top_up = twice_top + 7'(|in_divisor[16:0]);
      assign multiple_top = in_digit[1] ? (in_digit[2] ? twice_top : -twice_top_up)
                          : (in_digit[0] ? (in_digit[2] ? divisor_top : -divisor_top_up) : 7'd0);
      assign estimate = in_residual[22:16] + multiple_top;

      always_ff @(posedge stage_clk) begin
        digit <= with_subtract(select_digit(estimate, in_divisor[22:20]));
        digit_inverted <= ~with_subtract(select_digit(estimate, in_divisor[22:20]));
        digits <= {in_digits[22:0], in_digit[1] || (in_digit[0] && in_digit[2]), in_digit[0]};
        signs <= {in_signs[9:0], in_digit[2]};
      end

      assign divide_digit[k] = digit;
      assign divide_digit_inverted[k] = digit_inverted;
      assign divide_digits[k] = digits;
      assign divide_signs[k] = signs;
    end
  end

  // QUOTIENT
  // The digit string less its signs is formed beside the last residual step, once as it is and
  // once one less, so that the sign of the last residual only selects between them. The sign of
  // digit k sits at bit 2k + 2 of the string.
  logic [3:0]  last_digit;
  logic [24:0] last_digits;
  logic [10:0] last_signs;
  logic [24:0] last_sign_bits;
  logic [24:0] quotient;
  logic [24:0] quotient_less;

  assign last_digit = divide_digit[LAST-1];
  assign last_digits = {divide_digits[LAST-1][22:0], last_digit[1] || (last_digit[0] && last_digit[2]), last_digit[0]};
  assign last_signs = {divide_signs[LAST-1][9:0], last_digit[2]};

  always_comb begin
    last_sign_bits = '0;
    for (int k = 0; k < DIVIDE_STAGES; k++) begin
      last_sign_bits[2 * k + 2] = last_signs[k];
    end
  end

  always_ff @(posedge last_clk) begin
    quotient <= last_digits - last_sign_bits;
    quotient_less <= last_digits + ~last_sign_bits;
  end

  // X AND Y GENERATOR
  // X and Y are generated a second time in step with the divider output instead of riding through it
  logic               xy_step;
  logic               xy_row_end;
  logic               xy_enable;
  logic               xy_row_enable;
  logic               xy_row_step;
  logic signed [35:0] x_next_row;
  logic signed [35:0] x_value;
  logic signed [35:0] y_next_row;
  logic signed [35:0] y_value;
  logic               x_load;
  logic               y_load;
  logic               x_loaded;
  logic               y_loaded;
  logic               x_clk;
  logic               y_clk;
  logic               xy_row_clk;

  assign xy_step = divide_valid[LAST];
  assign xy_row_end = divide_row_end[LAST];
  assign x_load = xy_enable && (!xy_step || xy_row_end || (column_step_x != '0));
  assign y_load = xy_enable && (!xy_step || xy_row_end || (column_step_y != '0));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      xy_enable <= 1'b1;
      xy_row_enable <= 1'b1;
      xy_row_step <= 1'b0;
      x_loaded <= 1'b1;
      y_loaded <= 1'b1;
    end else begin
      xy_enable <= !busy || divide_valid[LAST-1];
      xy_row_enable <= !busy || start || (divide_valid[LAST-1] && divide_row_end[LAST-1]);
      xy_row_step <= start || (divide_valid[LAST-1] && divide_row_end[LAST-1]);
      x_loaded <= x_load;
      y_loaded <= y_load;
    end
  end

  ipm_clock_gate x_gate (
    .clk(free_clk),
    .rst_n(1'b1),
    .enable(unit_open && x_load),
    .test_enable(test_enable),
    .gated_clk(x_clk)
  );

  ipm_clock_gate y_gate (
    .clk(free_clk),
    .rst_n(1'b1),
    .enable(unit_open && y_load),
    .test_enable(test_enable),
    .gated_clk(y_clk)
  );

  ipm_clock_gate xy_row_gate (
    .clk(free_clk),
    .rst_n(1'b1),
    .enable(unit_open && xy_row_enable),
    .test_enable(test_enable),
    .gated_clk(xy_row_clk)
  );

  always_ff @(posedge x_clk) begin
    x_value <= !xy_step ? 36'(signed'(homography[2])) : (xy_row_end ? x_next_row : x_value + 36'(column_step_x));
  end

  always_ff @(posedge y_clk) begin
    y_value <= !xy_step ? 36'(signed'(homography[5])) : (xy_row_end ? y_next_row : y_value + 36'(column_step_y));
  end

  always_ff @(posedge xy_row_clk) begin
    x_next_row <= !xy_row_step ? 36'(signed'(homography[2])) : x_next_row + 36'(row_step_x);
    y_next_row <= !xy_row_step ? 36'(signed'(homography[5])) : y_next_row + 36'(row_step_y);
  end

  // EXACT SHIFT
  // X >>> (e - 15) for any sign of the shift equals (X << 15) >>> e. Since r >= 2^23, a shifted
  // value below 0 or at or above 2^22 always lands outside the frame, so only 22 bits are multiplied.
  logic signed [50:0] x_shifted;
  logic signed [50:0] y_shifted;
  logic               x_outside;
  logic               y_outside;

  assign x_shifted = signed'({x_value, 15'd0}) >>> divide_exponent[LAST];
  assign y_shifted = signed'({y_value, 15'd0}) >>> divide_exponent[LAST];
  assign x_outside = |x_shifted[50:22];
  assign y_outside = |y_shifted[50:22];

  logic        multiply_valid;
  logic        multiply_border;
  logic [23:0] multiply_reciprocal;
  logic [21:0] multiply_x;
  logic [21:0] multiply_y;
  logic        multiply_x_load;
  logic        multiply_y_load;
  logic        multiply_x_loaded;
  logic        multiply_y_loaded;
  logic        multiply_x_clk;
  logic        multiply_y_clk;

  // The X side takes the border, which also depends on Y
  assign multiply_x_load = x_loaded || y_loaded || divide_loaded[LAST];
  assign multiply_y_load = y_loaded || divide_loaded[LAST];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      multiply_valid <= 1'b0;
      multiply_x_loaded <= 1'b1;
      multiply_y_loaded <= 1'b1;
    end else begin
      multiply_valid <= divide_valid[LAST];
      multiply_x_loaded <= multiply_x_load;
      multiply_y_loaded <= multiply_y_load;
    end
  end

  ipm_clock_gate multiply_x_gate (
    .clk(free_clk),
    .rst_n(1'b1),
    .enable(unit_open && multiply_x_load),
    .test_enable(test_enable),
    .gated_clk(multiply_x_clk)
  );

  ipm_clock_gate multiply_y_gate (
    .clk(free_clk),
    .rst_n(1'b1),
    .enable(unit_open && multiply_y_load),
    .test_enable(test_enable),
    .gated_clk(multiply_y_clk)
  );

  always_ff @(posedge multiply_x_clk) begin
    multiply_border <= divide_border[LAST] || x_outside || y_outside;
    multiply_x <= x_shifted[21:0];
  end

  always_ff @(posedge multiply_y_clk) begin
    // m = 2^23 alone gives 2^24, which saturates
    if (divide_divisor[LAST] == '0) begin
      multiply_reciprocal <= 24'hFF_FFFF;
    end else begin
      multiply_reciprocal <= divide_residual[LAST][24] ? quotient_less[23:0] : quotient[23:0];
    end
    multiply_y <= y_shifted[21:0];
  end

  // BOOTH DIGITS
  // The shifted coordinates are recoded a stage ahead of the products. Each product takes its own
  // copy of r; the Y copy is stored inverted, so that synthesis keeps the two apart and each drives
  // one product's rows.
  logic        recode_valid;
  logic        recode_border;
  logic [23:0] recode_reciprocal;
  logic [23:0] recode_reciprocal_inverted;
  logic [35:0] recode_x;
  logic [35:0] recode_y;
  logic        recode_x_loaded;
  logic        recode_y_loaded;
  logic        recode_x_clk;
  logic        recode_y_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      recode_valid <= 1'b0;
      recode_x_loaded <= 1'b1;
      recode_y_loaded <= 1'b1;
    end else begin
      recode_valid <= multiply_valid;
      recode_x_loaded <= multiply_x_loaded;
      recode_y_loaded <= multiply_y_loaded;
    end
  end

  ipm_clock_gate recode_x_gate (
    .clk(free_clk),
    .rst_n(1'b1),
    .enable(unit_open && multiply_x_loaded),
    .test_enable(test_enable),
    .gated_clk(recode_x_clk)
  );

  ipm_clock_gate recode_y_gate (
    .clk(free_clk),
    .rst_n(1'b1),
    .enable(unit_open && multiply_y_loaded),
    .test_enable(test_enable),
    .gated_clk(recode_y_clk)
  );

  always_ff @(posedge recode_x_clk) begin
    recode_border <= multiply_border;
    recode_x <= booth_digits(multiply_x);
  end

  always_ff @(posedge recode_y_clk) begin
    recode_reciprocal <= multiply_reciprocal;
    recode_reciprocal_inverted <= ~multiply_reciprocal;
    recode_y <= booth_digits(multiply_y);
  end

  // PRODUCT ROWS
  // Booth rows of the shifted coordinate times r, reduced to carry-save form. x_q6 is bits [45:28]
  // of the product; the low 28 bits only give their carry into bit 28, which is kept as the
  // generate and propagate of seven 4-bit groups.
  logic [91:0] x_rows;
  logic [91:0] y_rows;

  assign x_rows = reduce_rows(booth_rows(recode_x, recode_reciprocal));
  assign y_rows = reduce_rows(booth_rows(recode_y, ~recode_reciprocal_inverted));

  logic        product_valid;
  logic        product_border;
  logic [17:0] product_x_sum;
  logic [17:0] product_x_carry;
  logic [6:0]  product_x_generate;
  logic [6:0]  product_x_propagate;
  logic [17:0] product_y_sum;
  logic [17:0] product_y_carry;
  logic [6:0]  product_y_generate;
  logic [6:0]  product_y_propagate;
  logic        product_x_load;
  logic        product_x_loaded;
  logic        product_y_loaded;
  logic        product_x_clk;
  logic        product_y_clk;

  // The X product takes r from the Y side
  assign product_x_load = recode_x_loaded || recode_y_loaded;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_x_loaded <= 1'b1;
      product_y_loaded <= 1'b1;
    end else begin
      product_valid <= recode_valid;
      product_x_loaded <= product_x_load;
      product_y_loaded <= recode_y_loaded;
    end
  end

  ipm_clock_gate product_x_gate (
    .clk(free_clk),
    .rst_n(1'b1),
    .enable(unit_open && product_x_load),
    .test_enable(test_enable),
    .gated_clk(product_x_clk)
  );

  ipm_clock_gate product_y_gate (
    .clk(free_clk),
    .rst_n(1'b1),
    .enable(unit_open && recode_y_loaded),
    .test_enable(test_enable),
    .gated_clk(product_y_clk)
  );

  always_ff @(posedge product_x_clk) begin
    product_border <= recode_border;
    product_x_sum <= x_rows[45:28];
    product_x_carry <= x_rows[91:74];
    for (int i = 0; i < 7; i++) begin
      {product_x_generate[i], product_x_propagate[i]} <= group_carry(x_rows[4 * i +: 4], x_rows[46 + 4 * i +: 4]);
    end
  end

  always_ff @(posedge product_y_clk) begin
    product_y_sum <= y_rows[45:28];
    product_y_carry <= y_rows[91:74];
    for (int i = 0; i < 7; i++) begin
      {product_y_generate[i], product_y_propagate[i]} <= group_carry(y_rows[4 * i +: 4], y_rows[46 + 4 * i +: 4]);
    end
  end

  // PRODUCT SUM
  logic        x_low_carry;
  logic        y_low_carry;
  logic        sum_valid;
  logic        sum_border;
  logic [17:0] sum_x;
  logic [17:0] sum_y;
  logic        sum_x_loaded;
  logic        sum_y_loaded;
  logic        sum_x_clk;
  logic        sum_y_clk;

  always_comb begin
    x_low_carry = 1'b0;
    y_low_carry = 1'b0;
    for (int i = 0; i < 7; i++) begin
      x_low_carry = product_x_generate[i] || (product_x_propagate[i] && x_low_carry);
      y_low_carry = product_y_generate[i] || (product_y_propagate[i] && y_low_carry);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
      sum_x_loaded <= 1'b1;
      sum_y_loaded <= 1'b1;
    end else begin
      sum_valid <= product_valid;
      sum_x_loaded <= product_x_loaded;
      sum_y_loaded <= product_y_loaded;
    end
  end

  ipm_clock_gate sum_x_gate (
    .clk(free_clk),
    .rst_n(1'b1),
    .enable(unit_open && product_x_loaded),
    .test_enable(test_enable),
    .gated_clk(sum_x_clk)
  );

  ipm_clock_gate sum_y_gate (
    .clk(free_clk),
    .rst_n(1'b1),
    .enable(unit_open && product_y_loaded),
    .test_enable(test_enable),
    .gated_clk(sum_y_clk)
  );

  always_ff @(posedge sum_x_clk) begin
    sum_border <= product_border;
    sum_x <= product_x_sum + product_x_carry + 18'(x_low_carry);
  end

  always_ff @(posedge sum_y_clk) begin
    sum_y <= product_y_sum + product_y_carry + 18'(y_low_carry);
  end

  // FRAME BORDER
  logic coord_x_clk;
  logic coord_y_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coord_valid <= 1'b0;
    end else begin
      coord_valid <= sum_valid;
    end
  end

  // The border flag rides with X and also depends on Y
  ipm_clock_gate coord_x_gate (
    .clk(free_clk),
    .rst_n(1'b1),
    .enable(unit_open && (sum_x_loaded || sum_y_loaded)),
    .test_enable(test_enable),
    .gated_clk(coord_x_clk)
  );

  ipm_clock_gate coord_y_gate (
    .clk(free_clk),
    .rst_n(1'b1),
    .enable(unit_open && sum_y_loaded),
    .test_enable(test_enable),
    .gated_clk(coord_y_clk)
  );

  always_ff @(posedge coord_x_clk) begin
    coord_border <= sum_border || (sum_x >= X_LIMIT) || (sum_y >= Y_LIMIT);
    coord_xi <= sum_x[16:6];
    coord_fx <= sum_x[5:0];
  end

  always_ff @(posedge coord_y_clk) begin
    coord_yi <= sum_y[16:6];
    coord_fy <= sum_y[5:0];
  end

endmodule
