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
  logic gated_clk;
  logic finder_active;

  ipm_clock_gate clock_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(finder_active),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  // PAIR REDUCTION
  // A later bin wins a pair only with a strictly greater count, so ties keep the first in scan order.
  // The scan words come straight from the read data registers at the bank pins.
  logic [7:0][15:0] scan_count;       // scan order: bank 0 half 0, bank 0 half 1, ... bank 3 half 1
  logic [3:0][15:0] quad_count;
  logic [3:0][2:0]  quad_position;
  logic [1:0][15:0] pair_count_next;
  logic [1:0][2:0]  pair_position_next;

  assign scan_count = scan_data;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      if (scan_count[2 * i + 1] > scan_count[2 * i]) begin
        quad_count[i] = scan_count[2 * i + 1];
        quad_position[i] = 3'(2 * i + 1);
      end else begin
        quad_count[i] = scan_count[2 * i];
        quad_position[i] = 3'(2 * i);
      end
    end

    for (int i = 0; i < 2; i++) begin
      if (quad_count[2 * i + 1] > quad_count[2 * i]) begin
        pair_count_next[i] = quad_count[2 * i + 1];
        pair_position_next[i] = quad_position[2 * i + 1];
      end else begin
        pair_count_next[i] = quad_count[2 * i];
        pair_position_next[i] = quad_position[2 * i];
      end
    end
  end

  logic             pair_valid;
  logic [7:0]       pair_addr;
  logic [1:0][15:0] pair_count;
  logic [1:0][2:0]  pair_position;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= scan_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    pair_addr <= scan_addr;
    pair_count <= pair_count_next;
    pair_position <= pair_position_next;
  end

  // BAND MAXIMUM
  // One running maximum serves both bands: the scan covers band 0 (words 0 to 127) before band 1, so
  // the first word of band 1 hands the band 0 result over and restarts the maximum.
  logic [15:0] word_count;
  logic [2:0]  word_position;
  logic        band_first;
  logic        scan_last;
  logic [15:0] best_count;
  logic [6:0]  best_word;
  logic [2:0]  best_position;
  logic        scan_finished;

  assign word_count = (pair_count[1] > pair_count[0]) ? pair_count[1] : pair_count[0];
  assign word_position = (pair_count[1] > pair_count[0]) ? pair_position[1] : pair_position[0];
  assign band_first = (pair_addr[6:0] == 7'd0);
  assign scan_last = (pair_addr == 8'd255);

  always_ff @(posedge gated_clk) begin
    if (pair_valid && (band_first || (word_count > best_count))) begin
      best_count <= word_count;
      best_word <= pair_addr[6:0];
      best_position <= word_position;
    end
  end

  // PEAK RESULTS
  // Bin (bank b, word a, half h) has k = base + {a[6:5], (b - base) mod 4} and rho bin {a[4:0], h}.
  function automatic logic [5:0] peak_theta(input logic [5:0] base, input logic [1:0] word_high,
                                            input logic [1:0] bank);
    logic [1:0] low;
    low = bank - base[1:0];
    return base + {2'b00, word_high, low};
  endfunction

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      left_found <= 1'b0;
      left_count <= '0;
      left_theta <= '0;
      left_rho <= '0;
      right_found <= 1'b0;
      right_count <= '0;
      right_theta <= '0;
      right_rho <= '0;
    end else if (pair_valid && band_first && pair_addr[7]) begin
      left_found <= (best_count >= cfg.threshold);
      left_count <= best_count;
      left_theta <= peak_theta(cfg.base_left, best_word[6:5], best_position[2:1]);
      left_rho <= {best_word[4:0], best_position[0]};
    end else if (scan_finished) begin
      right_found <= (best_count >= cfg.threshold);
      right_count <= best_count;
      right_theta <= peak_theta(cfg.base_right, best_word[6:5], best_position[2:1]);
      right_rho <= {best_word[4:0], best_position[0]};
    end
  end

  // INTERSECTION SEQUENCE
  // The sequence always runs to the end, whatever the counts, so its control never depends on the
  // scanned data; results that do not apply are masked at the end.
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

  step_t      step;
  logic [5:0] step_cycle;
  logic       step_load;
  logic       step_last;
  logic       step_multiply;
  logic       step_divide;

  assign step_load = (step_cycle == 6'd0);
  assign step_multiply = (step == STEP_DET_FIRST) || (step == STEP_DET_SECOND)
                      || (step == STEP_NX_FIRST) || (step == STEP_NX_SECOND)
                      || (step == STEP_NY_FIRST) || (step == STEP_NY_SECOND);
  assign step_divide = (step == STEP_DIVIDE_X) || (step == STEP_DIVIDE_Y);
  assign step_last = (step_multiply && (step_cycle == 6'd16)) || (step_divide && (step_cycle == 6'd36));

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_finished <= 1'b0;
      step <= STEP_IDLE;
      step_cycle <= '0;
      peak_done <= 1'b0;
    end else begin
      scan_finished <= pair_valid & scan_last;
      peak_done <= (step == STEP_FINISH);
      if (scan_finished) begin
        step <= STEP_DET_FIRST;
        step_cycle <= '0;
      end else if (step == STEP_FINISH) begin
        step <= STEP_IDLE;
      end else if (step_last) begin
        step <= step_t'(step + 4'd1);
        step_cycle <= '0;
      end else if (step != STEP_IDLE) begin
        step_cycle <= step_cycle + 6'd1;
      end
    end
  end

  // MULTIPLY OPERANDS
  // Each product is (table value or rho) * (table value), the second one of each pair subtracted.
  logic               wide_sine;
  logic               wide_rho_right;
  logic [5:0]         serial_code;
  logic               serial_sine;
  logic               operand_subtract;
  logic [5:0]         rho_bin;
  logic signed [9:0]  rho_offset;
  logic signed [17:0] rho;
  logic signed [17:0] operand_wide;
  logic signed [15:0] operand_serial;

  always_comb begin
    wide_sine = 1'b0;
    wide_rho_right = 1'b0;
    serial_code = right_theta;
    serial_sine = 1'b1;
    operand_subtract = 1'b0;
    case (step)
      STEP_DET_SECOND: begin
        wide_sine = 1'b1;
        serial_sine = 1'b0;
        operand_subtract = 1'b1;
      end
      STEP_NX_SECOND: begin
        wide_rho_right = 1'b1;
        serial_code = left_theta;
        operand_subtract = 1'b1;
      end
      STEP_NY_FIRST: begin
        wide_rho_right = 1'b1;
        serial_code = left_theta;
        serial_sine = 1'b0;
      end
      STEP_NY_SECOND: begin
        serial_sine = 1'b0;
        operand_subtract = 1'b1;
      end
      default: begin
      end
    endcase
  end

  assign rho_bin = wide_rho_right ? right_rho : left_rho;
  assign rho_offset = wide_rho_right ? cfg.off_right : cfg.off_left;
  assign rho = 18'(signed'({1'b0, rho_bin}) + 11'(rho_offset)) <<< cfg.rho_shift;

  always_comb begin
    if ((step == STEP_DET_FIRST) || (step == STEP_DET_SECOND)) begin
      operand_wide = 18'(ipm_pkg::trig_q14(left_theta, wide_sine));
    end else begin
      operand_wide = rho;
    end
  end

  assign operand_serial = ipm_pkg::trig_q14(serial_code, serial_sine);

  // SEQUENTIAL MULTIPLIER
  // Radix 2 over the serial operand, least significant bit first; its sign bit has negative weight.
  logic signed [33:0] multiplicand;
  logic [15:0]        multiplier;
  logic               product_subtract;
  logic signed [33:0] accumulator;
  logic [33:0]        addend;
  logic               addend_negate;

  assign addend = multiplier[0] ? multiplicand : '0;
  assign addend_negate = product_subtract ^ (step_cycle == 6'd16);

  always_ff @(posedge gated_clk) begin
    if (step_multiply && step_load) begin
      multiplicand <= 34'(operand_wide);
      multiplier <= operand_serial;
      product_subtract <= operand_subtract;
      if (!operand_subtract) begin
        accumulator <= '0;
      end
    end else if (step_multiply) begin
      multiplicand <= multiplicand <<< 1;
      multiplier <= multiplier >> 1;
      accumulator <= accumulator + signed'(addend ^ {34{addend_negate}}) + 34'(addend_negate);
    end
  end

  // DETERMINANT
  logic signed [15:0] determinant;
  logic [15:0]        determinant_magnitude;
  logic               determinant_ok;

  // The accumulator holds the finished determinant sum in the load cycle of the next step.
  always_ff @(posedge gated_clk) begin
    if ((step == STEP_NX_FIRST) && step_load) begin
      determinant <= 16'(accumulator >>> 14);
    end
  end

  assign determinant_magnitude = determinant[15] ? 16'(-determinant) : determinant;
  assign determinant_ok = (determinant_magnitude >= {1'b0, cfg.det_min});

  // RESTORING DIVIDER
  // |16 n| / |det| over 36 quotient bits, quotient bits shifted in behind the dividend.
  logic [35:0] quotient;
  logic [14:0] remainder;
  logic        quotient_negative;
  logic [15:0] trial;
  logic        trial_fits;
  logic [31:0] numerator_magnitude;

  assign numerator_magnitude = accumulator[33] ? 32'(-accumulator) : 32'(accumulator);
  assign trial = {remainder, quotient[35]};
  assign trial_fits = (trial >= determinant_magnitude);

  always_ff @(posedge gated_clk) begin
    if (step_divide && step_load) begin
      quotient <= {numerator_magnitude, 4'b0000};
      remainder <= '0;
      quotient_negative <= accumulator[33] ^ determinant[15];
    end else if (step_divide) begin
      quotient <= {quotient[34:0], trial_fits};
      if (trial_fits) begin
        remainder <= 15'(trial - determinant_magnitude);
      end else begin
        remainder <= trial[14:0];
      end
    end
  end

  // SATURATED QUOTIENT
  logic signed [15:0] quotient_result;
  logic [35:0]        quotient_final;

  assign quotient_final = {quotient[34:0], trial_fits};

  always_comb begin
    if (quotient_negative) begin
      if ((quotient_final[35:16] != '0) || (quotient_final[15] && (quotient_final[14:0] != '0))) begin
        quotient_result = 16'sh8000;
      end else begin
        quotient_result = 16'(-quotient_final[15:0]);
      end
    end else begin
      if (quotient_final[35:15] != '0) begin
        quotient_result = 16'sh7FFF;
      end else begin
        quotient_result = 16'(quotient_final[15:0]);
      end
    end
  end

  // VANISHING POINT
  // The quotients go to the outputs as they finish and are cleared at the end when the frame has
  // no measurement.
  logic [15:0] vanish_x_magnitude;
  logic [15:0] vanish_y_magnitude;
  logic        window_ok;

  assign vanish_x_magnitude = vanish_x[15] ? 16'(-vanish_x) : vanish_x;
  assign vanish_y_magnitude = vanish_y[15] ? 16'(-vanish_y) : vanish_y;
  assign window_ok = (vanish_x_magnitude <= {1'b0, cfg.win_x, 4'b0000})
                  && (vanish_y_magnitude <= {1'b0, cfg.win_y, 4'b0000});

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      measured <= 1'b0;
      vanish_x <= '0;
      vanish_y <= '0;
    end else if ((step == STEP_DIVIDE_X) && step_last) begin
      vanish_x <= quotient_result;
    end else if ((step == STEP_DIVIDE_Y) && step_last) begin
      vanish_y <= quotient_result;
    end else if (step == STEP_FINISH) begin
      measured <= left_found & right_found & determinant_ok & window_ok;
      if (!(left_found && right_found && determinant_ok && window_ok)) begin
        vanish_x <= '0;
        vanish_y <= '0;
      end
    end
  end

  assign finder_active = scan_valid | pair_valid | scan_finished | (step != STEP_IDLE) | peak_done;

endmodule
