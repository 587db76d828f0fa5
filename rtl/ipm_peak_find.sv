// Peak finder: strongest bin per band and line intersection.
module ipm_peak_find (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  ipm_pkg::ipm_cfg_t    cfg,              // frame's copy, stable from scan start to peak_done
  input  logic                 scan_valid,
  input  logic [7:0]           scan_addr,
  input  logic [3:0][31:0]     scan_data,
  output logic                 peak_done,
  output logic                 measured,
  output logic                 left_found,
  output logic                 right_found,
  output logic [15:0]          left_count,
  output logic [5:0]           left_theta,
  output logic [5:0]           left_rho,
  output logic [15:0]          right_count,
  output logic [5:0]           right_theta,
  output logic [5:0]           right_rho,
  output logic signed [15:0]   vanish_x,
  output logic signed [15:0]   vanish_y
);

  // CLOCK GATE
  // The register gates below take the root clock and open only on edges on which this gate is open
  logic gated_clk;
  logic finder_active;
  logic unit_open;

  ipm_clock_gate clock_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(finder_active),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  assign unit_open = finder_active || !rst_n;

  // BANK WORD MAXIMUM
  // The scan words arrive from the read data registers at the bank pins, across the die, so the
  // first register stage holds only one comparison. A later bin wins only with a strictly greater
  // count, which keeps the first of equal counts in scan order at every stage.
  logic [7:0][15:0] scan_count;       // scan order: bank 0 half 0, bank 0 half 1, ... bank 3 half 1
  logic             bank_valid;
  logic [7:0]       bank_addr;
  logic [3:0][15:0] bank_count;
  logic [3:0]       bank_half;

  assign scan_count = scan_data;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_valid <= 1'b0;
    end else begin
      bank_valid <= scan_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    bank_addr <= scan_addr;
    for (int b = 0; b < 4; b++) begin
      if (scan_count[2 * b + 1] > scan_count[2 * b]) begin
        bank_count[b] <= scan_count[2 * b + 1];
        bank_half[b] <= 1'b1;
      end else begin
        bank_count[b] <= scan_count[2 * b];
        bank_half[b] <= 1'b0;
      end
    end
  end

  // BANK PAIR MAXIMUM
  logic             pair_valid;
  logic [7:0]       pair_addr;
  logic             pair_first;       // first word of a band
  logic             pair_last;        // last word of the scan
  logic [1:0][15:0] pair_count;
  logic [1:0][2:0]  pair_position;    // bank and half

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= bank_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    pair_addr <= bank_addr;
    pair_first <= (bank_addr[6:0] == 7'd0);
    pair_last <= (bank_addr == 8'd255);
    for (int i = 0; i < 2; i++) begin
      if (bank_count[2 * i + 1] > bank_count[2 * i]) begin
        pair_count[i] <= bank_count[2 * i + 1];
        pair_position[i] <= {2'(2 * i + 1), bank_half[2 * i + 1]};
      end else begin
        pair_count[i] <= bank_count[2 * i];
        pair_position[i] <= {2'(2 * i), bank_half[2 * i]};
      end
    end
  end

  // BAND MAXIMUM
  // One running maximum serves both bands: the scan covers band 0 (words 0 to 127) before band 1, so
  // the first word of band 1 hands the band 0 result over and restarts the maximum. Both counts of a
  // word are compared with the running maximum beside their own comparison, so a word wins when
  // either count beats the maximum.
  logic        second_wins;
  logic        first_beats_best;
  logic        second_beats_best;
  logic        take_word;
  logic        band_handover;
  logic [15:0] best_count;
  logic [6:0]  best_word;
  logic [2:0]  best_position;
  logic        scan_finished;

  assign second_wins = (pair_count[1] > pair_count[0]);
  assign first_beats_best = (pair_count[0] > best_count);
  assign second_beats_best = (pair_count[1] > best_count);
  assign take_word = pair_first || first_beats_best || second_beats_best;
  assign band_handover = pair_valid && pair_first && pair_addr[7];

  logic best_clk;

  ipm_clock_gate best_gate (
    .clk(clk),
    .rst_n(1'b1),
    .enable(unit_open && pair_valid && take_word),
    .test_enable(scan_en),
    .gated_clk(best_clk)
  );

  always_ff @(posedge best_clk) begin
    best_count <= second_wins ? pair_count[1] : pair_count[0];
    best_word <= pair_addr[6:0];
    best_position <= second_wins ? pair_position[1] : pair_position[0];
  end

  // PEAK RESULTS
  // Bin (bank b, word a, half h) has k = base + {a[6:5], (b - base) mod 4} and rho bin {a[4:0], h}.
  function automatic logic [5:0] peak_theta(input logic [5:0] base, input logic [1:0] word_high,
                                            input logic [1:0] bank);
    logic [1:0] low;
    low = bank - base[1:0];
    return base + {2'b00, word_high, low};
  endfunction

  logic left_clk;
  logic right_clk;

  ipm_clock_gate left_gate (
    .clk(clk),
    .rst_n(1'b1),
    .enable(unit_open && band_handover),
    .test_enable(scan_en),
    .gated_clk(left_clk)
  );

  ipm_clock_gate right_gate (
    .clk(clk),
    .rst_n(1'b1),
    .enable(unit_open && scan_finished),
    .test_enable(scan_en),
    .gated_clk(right_clk)
  );

  always_ff @(posedge left_clk or negedge rst_n) begin
    if (!rst_n) begin
      left_found <= 1'b0;
      left_count <= '0;
      left_theta <= '0;
      left_rho <= '0;
    end else begin
      left_found <= (best_count >= cfg.threshold);
      left_count <= best_count;
      left_theta <= peak_theta(cfg.base_left, best_word[6:5], best_position[2:1]);
      left_rho <= {best_word[4:0], best_position[0]};
    end
  end

  always_ff @(posedge right_clk or negedge rst_n) begin
    if (!rst_n) begin
      right_found <= 1'b0;
      right_count <= '0;
      right_theta <= '0;
      right_rho <= '0;
    end else begin
      right_found <= (best_count >= cfg.threshold);
      right_count <= best_count;
      right_theta <= peak_theta(cfg.base_right, best_word[6:5], best_position[2:1]);
      right_rho <= {best_word[4:0], best_position[0]};
    end
  end

  // INTERSECTION SEQUENCE
  // The sequence always runs to the end, whatever the counts, so its control never depends on the
  // scanned data; results that do not apply are masked at the end. A product takes a prepare cycle,
  // a load cycle and 15 shift-add cycles; a quotient takes a load cycle, a rounding cycle, 36
  // subtract cycles and a result cycle.
  typedef enum logic [3:0] {
    STEP_IDLE,
    STEP_DET_FIRST,
    STEP_DET_SECOND,
    STEP_NX_FIRST,
    STEP_NX_SECOND,
    STEP_DIVIDE_X,
    STEP_NY_FIRST,
    STEP_NY_SECOND,
    STEP_DIVIDE_Y,
    STEP_FINISH
  } step_t;

  // Each product is (table value or rho) * (table value), the second one of each pair subtracted
  typedef struct packed {
    logic multiply_load;
    logic multiply_iterate;
    logic accumulator_clear;
    logic capture_determinant;
    logic divide_load;
    logic divide_round;
    logic divide_iterate;
    logic result_x;
    logic result_y;
    logic finish;
    logic wide_trig;
    logic wide_sine;
    logic rho_right;
    logic serial_left;
    logic serial_sine;
    logic subtract;
  } phase_t;

  localparam logic [5:0] MULTIPLY_LAST = 6'd16;
  localparam logic [5:0] DIVIDE_LAST = 6'd38;

  function automatic logic is_multiply(input step_t value);
    return (value == STEP_DET_FIRST) || (value == STEP_DET_SECOND)
        || (value == STEP_NX_FIRST) || (value == STEP_NX_SECOND)
        || (value == STEP_NY_FIRST) || (value == STEP_NY_SECOND);
  endfunction

  function automatic logic is_divide(input step_t value);
    return (value == STEP_DIVIDE_X) || (value == STEP_DIVIDE_Y);
  endfunction

  function automatic logic is_second_product(input step_t value);
    return (value == STEP_DET_SECOND) || (value == STEP_NX_SECOND) || (value == STEP_NY_SECOND);
  endfunction

  function automatic phase_t phase_of(input step_t value, input logic [5:0] cycle);
    phase_t phase;
    phase = '0;
    phase.multiply_load = is_multiply(value) && (cycle == 6'd1);
    phase.multiply_iterate = is_multiply(value) && (cycle >= 6'd2);
    phase.accumulator_clear = is_multiply(value) && (cycle == 6'd0) && !is_second_product(value);
    phase.capture_determinant = (value == STEP_NX_FIRST) && (cycle == 6'd0);
    phase.divide_load = is_divide(value) && (cycle == 6'd0);
    phase.divide_round = is_divide(value) && (cycle == 6'd1);
    phase.divide_iterate = is_divide(value) && (cycle >= 6'd2) && (cycle < DIVIDE_LAST);
    phase.result_x = (value == STEP_DIVIDE_X) && (cycle == DIVIDE_LAST);
    phase.result_y = (value == STEP_DIVIDE_Y) && (cycle == DIVIDE_LAST);
    phase.finish = (value == STEP_FINISH);
    phase.serial_sine = 1'b1;
    case (value)
      STEP_DET_FIRST: begin
        phase.wide_trig = 1'b1;
      end
      STEP_DET_SECOND: begin
        phase.wide_trig = 1'b1;
        phase.wide_sine = 1'b1;
        phase.serial_sine = 1'b0;
        phase.subtract = 1'b1;
      end
      STEP_NX_SECOND: begin
        phase.rho_right = 1'b1;
        phase.serial_left = 1'b1;
        phase.subtract = 1'b1;
      end
      STEP_NY_FIRST: begin
        phase.rho_right = 1'b1;
        phase.serial_left = 1'b1;
        phase.serial_sine = 1'b0;
      end
      STEP_NY_SECOND: begin
        phase.serial_sine = 1'b0;
        phase.subtract = 1'b1;
      end
      default: begin
      end
    endcase
    return phase;
  endfunction

  step_t      step;
  step_t      next_step;
  logic [5:0] step_cycle;
  logic [5:0] next_cycle;
  logic       step_last;
  phase_t     phase;

  assign step_last = (is_multiply(step) && (step_cycle == MULTIPLY_LAST))
                  || (is_divide(step) && (step_cycle == DIVIDE_LAST));

  always_comb begin
    next_step = step;
    next_cycle = step_cycle + 6'd1;
    if (scan_finished) begin
      next_step = STEP_DET_FIRST;
      next_cycle = '0;
    end else if (step == STEP_FINISH) begin
      next_step = STEP_IDLE;
      next_cycle = '0;
    end else if (step_last) begin
      next_step = step_t'(step + 4'd1);
      next_cycle = '0;
    end else if (step == STEP_IDLE) begin
      next_cycle = '0;
    end
  end

  // The phase flags are decoded from the next step and registered, so no decode drives a wide enable
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_finished <= 1'b0;
      step <= STEP_IDLE;
      step_cycle <= '0;
      phase <= '0;
      peak_done <= 1'b0;
    end else begin
      scan_finished <= pair_valid & pair_last;
      step <= next_step;
      step_cycle <= next_cycle;
      phase <= phase_of(next_step, next_cycle);
      peak_done <= phase.finish;
    end
  end

  // MULTIPLY OPERANDS
  logic [5:0]         serial_code;
  logic [6:0]         wide_index;
  logic [6:0]         serial_index;
  logic               product_negative;
  logic [10:0]        rho_sum_left;
  logic [10:0]        rho_sum_right;

  // Quarter-wave index of either table, with the sign of the value on top. The sine of code k is
  // the cosine of k - 32, and the cosine folds about code 32 with its sign.
  function automatic logic [6:0] trig_index(input logic [5:0] code, input logic sine);
    logic [5:0] angle;
    angle = code ^ {sine, 5'b00000};
    return {!sine && code[5] && (code[4:0] != 5'd0), angle[5] ? 6'd0 - angle : angle};
  endfunction

  assign serial_code = phase.serial_left ? left_theta : right_theta;
  assign wide_index = trig_index(left_theta, phase.wide_sine);
  assign serial_index = trig_index(serial_code, phase.serial_sine);
  assign product_negative = phase.subtract ^ serial_index[6] ^ (phase.wide_trig & wide_index[6]);

  assign rho_sum_left = {5'b00000, left_rho} + 11'(cfg.off_left);
  assign rho_sum_right = {5'b00000, right_rho} + 11'(cfg.off_right);

  // OPERAND STAGING
  // The table indices of both factors, or the unscaled rho in place of the wide one, and the sign of
  // the product are registered every cycle. They follow the step's flags, so they are settled from
  // the second cycle of a step, when the factors load.
  logic [10:0] wide_stage;
  logic        wide_stage_trig;
  logic [5:0]  serial_stage;
  logic        product_subtract;

  always_ff @(posedge gated_clk) begin
    wide_stage_trig <= phase.wide_trig;
    if (phase.wide_trig) begin
      wide_stage <= 11'(wide_index[5:0]);
    end else if (phase.rho_right) begin
      wide_stage <= rho_sum_right;
    end else begin
      wide_stage <= rho_sum_left;
    end
    serial_stage <= serial_index[5:0];
    product_subtract <= product_negative;
  end

  // SEQUENTIAL MULTIPLIER
  // Radix 2 over the table magnitude, least significant bit first. The load cycle looks the indices
  // up, or scales rho. A subtracted product keeps the complement of the wide factor, shifted with
  // ones, and adds the missing one as the carry. The multiplier bit enables the accumulator instead
  // of gating the addend, so its wide fanout runs beside the adder.
  logic signed [33:0] multiplicand;
  logic [14:0]        multiplier;
  logic               product_carry;
  logic signed [17:0] rho;
  logic [33:0]        wide_factor;
  logic signed [33:0] accumulator;

  assign rho = 18'(signed'(wide_stage)) <<< cfg.rho_shift;
  assign wide_factor = wide_stage_trig ? 34'(ipm_pkg::quarter_cos_q14(wide_stage[5:0])) : 34'(rho);

  logic multiply_clk;
  logic accumulator_clk;

  ipm_clock_gate multiply_gate (
    .clk(clk),
    .rst_n(1'b1),
    .enable(unit_open && (phase.multiply_load || phase.multiply_iterate)),
    .test_enable(scan_en),
    .gated_clk(multiply_clk)
  );

  ipm_clock_gate accumulator_gate (
    .clk(clk),
    .rst_n(1'b1),
    .enable(unit_open && (phase.accumulator_clear || (phase.multiply_iterate && multiplier[0]))),
    .test_enable(scan_en),
    .gated_clk(accumulator_clk)
  );

  always_ff @(posedge multiply_clk) begin
    if (phase.multiply_load) begin
      multiplicand <= wide_factor ^ {34{product_subtract}};
      multiplier <= ipm_pkg::quarter_cos_q14(serial_stage);
      product_carry <= product_subtract;
    end else begin
      multiplicand <= {multiplicand[32:0], product_subtract};
      multiplier <= multiplier >> 1;
    end
  end

  always_ff @(posedge accumulator_clk) begin
    if (phase.accumulator_clear) begin
      accumulator <= '0;
    end else begin
      accumulator <= accumulator + multiplicand + 34'(product_carry);
    end
  end

  // DETERMINANT
  // The accumulator holds the finished determinant sum in the prepare cycle of the next step.
  logic signed [15:0] determinant_sum;
  logic               determinant_negative;
  logic [15:0]        determinant_magnitude;
  logic               determinant_ok;

  assign determinant_sum = 16'(accumulator >>> 14);

  logic determinant_clk;

  ipm_clock_gate determinant_gate (
    .clk(clk),
    .rst_n(1'b1),
    .enable(unit_open && phase.capture_determinant),
    .test_enable(scan_en),
    .gated_clk(determinant_clk)
  );

  always_ff @(posedge determinant_clk) begin
    determinant_negative <= determinant_sum[15];
    determinant_magnitude <= determinant_sum[15] ? 16'(-determinant_sum) : determinant_sum;
  end

  always_ff @(posedge gated_clk) begin
    determinant_ok <= (determinant_magnitude >= {1'b0, cfg.det_min});
  end

  // RESTORING DIVIDER
  // |16 n| / |det| over 36 quotient bits, quotient bits shifted in behind the dividend. The load
  // cycle takes the complement of a negative numerator and the rounding cycle adds its one. The
  // carry into each 8-bit block of the numerator comes from flags registered at load, so no carry
  // ripples through all 32 bits.
  logic [35:0] quotient;
  logic [14:0] remainder;
  logic        numerator_negative;
  logic        quotient_negative;
  logic [31:0] numerator_complement;
  logic [3:0]  block_ones;
  logic [3:0]  block_carry;
  logic [15:0] trial;
  logic        trial_fits;

  assign numerator_complement = accumulator[31:0] ^ {32{accumulator[33]}};
  assign trial = {remainder, quotient[35]};
  assign trial_fits = (trial >= determinant_magnitude);

  assign block_carry[0] = numerator_negative;

  for (genvar b = 1; b < 4; b++) begin : block_chain
    assign block_carry[b] = block_carry[b - 1] & block_ones[b - 1];
  end

  logic quotient_clk;
  logic remainder_clk;

  ipm_clock_gate quotient_gate (
    .clk(clk),
    .rst_n(1'b1),
    .enable(unit_open && (phase.divide_load || phase.divide_round || phase.divide_iterate)),
    .test_enable(scan_en),
    .gated_clk(quotient_clk)
  );

  ipm_clock_gate remainder_gate (
    .clk(clk),
    .rst_n(1'b1),
    .enable(unit_open && (phase.divide_load || phase.divide_iterate)),
    .test_enable(scan_en),
    .gated_clk(remainder_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (phase.divide_load) begin
      numerator_negative <= accumulator[33];
      quotient_negative <= accumulator[33] ^ determinant_negative;
      for (int b = 0; b < 4; b++) begin
        block_ones[b] <= &numerator_complement[8 * b +: 8];
      end
    end
  end

  always_ff @(posedge quotient_clk) begin
    if (phase.divide_load) begin
      quotient <= {numerator_complement, 4'b0000};
    end else if (phase.divide_round) begin
      for (int b = 0; b < 4; b++) begin
        quotient[4 + 8 * b +: 8] <= quotient[4 + 8 * b +: 8] + 8'(block_carry[b]);
      end
    end else begin
      quotient <= {quotient[34:0], trial_fits};
    end
  end

  always_ff @(posedge remainder_clk) begin
    if (phase.divide_load) begin
      remainder <= '0;
    end else if (trial_fits) begin
      remainder <= 15'(trial - determinant_magnitude);
    end else begin
      remainder <= trial[14:0];
    end
  end

  // SATURATED QUOTIENT
  // Out of range, a quotient saturates to a value whose magnitude exceeds every window, so the
  // window check needs only the unsigned quotient.
  logic               quotient_saturated;
  logic signed [15:0] quotient_result;
  logic [10:0]        window_limit;
  logic               quotient_in_window;
  logic               window_x_ok;
  logic               window_y_ok;

  always_comb begin
    if (quotient_negative) begin
      quotient_saturated = (quotient[35:16] != '0) || (quotient[15] && (quotient[14:0] != '0));
    end else begin
      quotient_saturated = (quotient[35:15] != '0);
    end
    if (quotient_saturated) begin
      quotient_result = quotient_negative ? 16'sh8000 : 16'sh7FFF;
    end else if (quotient_negative) begin
      quotient_result = 16'(-quotient[15:0]);
    end else begin
      quotient_result = 16'(quotient[15:0]);
    end
  end

  assign window_limit = phase.result_x ? cfg.win_x : cfg.win_y;
  assign quotient_in_window = !quotient_saturated && (quotient[15:0] <= {1'b0, window_limit, 4'b0000});

  always_ff @(posedge gated_clk) begin
    if (phase.result_x) begin
      window_x_ok <= quotient_in_window;
    end
    if (phase.result_y) begin
      window_y_ok <= quotient_in_window;
    end
  end

  // VANISHING POINT
  // The quotients go to the outputs as they finish and are cleared at the end when the frame has
  // no measurement.
  logic intersection_ok;

  assign intersection_ok = left_found && right_found && determinant_ok && window_x_ok && window_y_ok;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      measured <= 1'b0;
    end else if (phase.finish) begin
      measured <= intersection_ok;
    end
  end

  logic vanish_x_clk;
  logic vanish_y_clk;

  ipm_clock_gate vanish_x_gate (
    .clk(clk),
    .rst_n(1'b1),
    .enable(unit_open && (phase.result_x || (phase.finish && !intersection_ok))),
    .test_enable(scan_en),
    .gated_clk(vanish_x_clk)
  );

  ipm_clock_gate vanish_y_gate (
    .clk(clk),
    .rst_n(1'b1),
    .enable(unit_open && (phase.result_y || (phase.finish && !intersection_ok))),
    .test_enable(scan_en),
    .gated_clk(vanish_y_clk)
  );

  always_ff @(posedge vanish_x_clk or negedge rst_n) begin
    if (!rst_n) begin
      vanish_x <= '0;
    end else if (phase.result_x) begin
      vanish_x <= quotient_result;
    end else begin
      vanish_x <= '0;
    end
  end

  always_ff @(posedge vanish_y_clk or negedge rst_n) begin
    if (!rst_n) begin
      vanish_y <= '0;
    end else if (phase.result_y) begin
      vanish_y <= quotient_result;
    end else begin
      vanish_y <= '0;
    end
  end

  assign finder_active = scan_valid | bank_valid | pair_valid | scan_finished | (step != STEP_IDLE)
                       | peak_done;

endmodule
