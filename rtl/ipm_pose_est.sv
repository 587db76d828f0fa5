// Pitch and roll filters and homography rebuild on one shared multiply-accumulate.
module ipm_pose_est
  import ipm_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic pose_start,
  input  logic measured,
  input  logic signed [15:0] vanish_y,
  input  logic [5:0] left_theta,
  input  logic [5:0] right_theta,
  input  ipm_cfg_t cfg,
  output logic pose_done,
  output logic signed [17:0] pitch,
  output logic signed [17:0] roll,
  output logic signed [17:0] pitch_rate,
  output logic signed [17:0] roll_rate,
  output logic [8:0][23:0] homography
);

  // MICRO-INSTRUCTION FORMAT
  typedef enum logic [4:0] {
    A_ZERO,
    A_VANISH_Y,
    A_THETA_SUM,
    A_ONE,
    A_PITCH,
    A_PITCH_RATE,
    A_ROLL,
    A_ROLL_RATE,
    A_SCRATCH_0,
    A_SCRATCH_1,
    A_SCRATCH_2,
    A_SCRATCH_3,
    A_SCRATCH_4,
    A_SCRATCH_5,
    A_SCRATCH_6,
    A_SCRATCH_7,
    A_H21,
    A_H22
  } a_source_t;

  typedef enum logic [4:0] {
    B_ZERO,
    B_INV_FOCAL,
    B_ROLL_SCALE,
    B_ONE,
    B_KA_PITCH,
    B_KR_PITCH,
    B_KA_ROLL,
    B_KR_ROLL,
    B_PITCH,
    B_ROLL,
    B_SCRATCH_0,
    B_SCRATCH_1,
    B_SCRATCH_2,
    B_SCRATCH_3,
    B_SINE_TERM,
    B_COSINE_HALF,
    B_COSINE_TERM,
    B_GROUND_SX,
    B_GROUND_X0,
    B_GROUND_SZ,
    B_GROUND_ZFAR,
    B_GROUND_H,
    B_FOCAL,
    B_CENTER_X,
    B_CENTER_Y
  } b_source_t;

  typedef enum logic [4:0] {
    D_NONE,
    D_PITCH,
    D_PITCH_RATE,
    D_ROLL,
    D_ROLL_RATE,
    D_SCRATCH_0,
    D_SCRATCH_1,
    D_SCRATCH_2,
    D_SCRATCH_3,
    D_SCRATCH_4,
    D_SCRATCH_5,
    D_SCRATCH_6,
    D_SCRATCH_7,
    D_H00,
    D_H01,
    D_H02,
    D_H10,
    D_H11,
    D_H12,
    D_H21,
    D_H22
  } destination_t;

  // Write-back shift and saturation width
  typedef enum logic [1:0] {
    SHIFT_16,
    SHIFT_12,
    SHIFT_0,
    SHIFT_5_WIDE
  } scale_t;

  typedef struct packed {
    a_source_t a_source;
    b_source_t b_source;
    logic clear;
    logic negate;
    logic update;
    destination_t destination;
    scale_t scale;
  } instruction_t;

  localparam instruction_t NOP = '{A_ZERO, B_ZERO, 1'b0, 1'b0, 1'b0, D_NONE, SHIFT_16};
  localparam logic [5:0] LAST_STEP = 6'd62;

  // Q1.16 one and the Taylor coefficients 1/6, 1/2, 1/24 in Q0.16
  localparam logic signed [17:0] ONE = 18'sd65536;
  localparam logic signed [17:0] SINE_TERM = 18'sd10923;
  localparam logic signed [17:0] COSINE_HALF = 18'sd32768;
  localparam logic signed [17:0] COSINE_TERM = 18'sd2731;
  localparam logic signed [17:0] ROLL_SCALE = 18'sd1608;

  // SEQUENCER
  logic busy;
  logic [5:0] program_counter;
  logic measurement_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      program_counter <= '0;
      measurement_valid <= 1'b0;
      pose_done <= 1'b0;
    end else begin
      pose_done <= busy && (program_counter == LAST_STEP);
      if (pose_start && !busy) begin
        busy <= 1'b1;
        program_counter <= '0;
        measurement_valid <= measured;
      end else if (busy) begin
        busy <= (program_counter != LAST_STEP);
        program_counter <= program_counter + 6'd1;
      end
    end
  end

  // CLOCK GATE
  logic gated_clk;

  ipm_clock_gate clock_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(busy),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  // MICROCODE
  // A result is written back three cycles after its last term issues, so a
  // dependent step issues at least four steps later. Steps 60 to 62 drain the pipeline.
  // Scratch 0 and 1 hold the measurements, the innovations, m11 and m12, then n02 and n12.
  // Scratch 2 to 7 hold the powers of both angles, then the sines and cosines, then n00 to n11.
  instruction_t instruction;

  always_comb begin
    instruction = NOP;
    case (program_counter)
      // measurements
      6'd0: instruction = '{A_VANISH_Y, B_INV_FOCAL, 1'b1, 1'b1, 1'b0, D_SCRATCH_0, SHIFT_12};
      6'd1: instruction = '{A_THETA_SUM, B_ROLL_SCALE, 1'b1, 1'b0, 1'b0, D_SCRATCH_1, SHIFT_0};

      // prediction
      6'd2: instruction = '{A_PITCH, B_ONE, 1'b1, 1'b0, 1'b0, D_NONE, SHIFT_16};
      6'd3: instruction = '{A_PITCH_RATE, B_ONE, 1'b0, 1'b0, 1'b0, D_PITCH, SHIFT_16};
      6'd4: instruction = '{A_ROLL, B_ONE, 1'b1, 1'b0, 1'b0, D_NONE, SHIFT_16};
      6'd5: instruction = '{A_ROLL_RATE, B_ONE, 1'b0, 1'b0, 1'b0, D_ROLL, SHIFT_16};

      // innovation
      6'd7: instruction = '{A_SCRATCH_0, B_ONE, 1'b1, 1'b0, 1'b0, D_NONE, SHIFT_16};
      6'd8: instruction = '{A_PITCH, B_ONE, 1'b0, 1'b1, 1'b0, D_SCRATCH_0, SHIFT_16};
      6'd9: instruction = '{A_SCRATCH_1, B_ONE, 1'b1, 1'b0, 1'b0, D_NONE, SHIFT_16};
      6'd10: instruction = '{A_ROLL, B_ONE, 1'b0, 1'b1, 1'b0, D_SCRATCH_1, SHIFT_16};

      // angle and rate update
      6'd12: instruction = '{A_PITCH, B_ONE, 1'b1, 1'b0, 1'b0, D_NONE, SHIFT_16};
      6'd13: instruction = '{A_SCRATCH_0, B_KA_PITCH, 1'b0, 1'b0, 1'b1, D_PITCH, SHIFT_16};
      6'd14: instruction = '{A_ROLL, B_ONE, 1'b1, 1'b0, 1'b0, D_NONE, SHIFT_16};
      6'd15: instruction = '{A_SCRATCH_1, B_KA_ROLL, 1'b0, 1'b0, 1'b1, D_ROLL, SHIFT_16};
      6'd16: instruction = '{A_PITCH_RATE, B_ONE, 1'b1, 1'b0, 1'b0, D_NONE, SHIFT_16};
      6'd17: instruction = '{A_SCRATCH_0, B_KR_PITCH, 1'b0, 1'b0, 1'b1, D_PITCH_RATE, SHIFT_16};

      // squares
      6'd18: instruction = '{A_PITCH, B_PITCH, 1'b1, 1'b0, 1'b0, D_SCRATCH_2, SHIFT_16};
      6'd19: instruction = '{A_ROLL, B_ROLL, 1'b1, 1'b0, 1'b0, D_SCRATCH_3, SHIFT_16};

      // roll rate update
      6'd20: instruction = '{A_ROLL_RATE, B_ONE, 1'b1, 1'b0, 1'b0, D_NONE, SHIFT_16};
      6'd21: instruction = '{A_SCRATCH_1, B_KR_ROLL, 1'b0, 1'b0, 1'b1, D_ROLL_RATE, SHIFT_16};

      // cubes and fourth powers
      6'd22: instruction = '{A_SCRATCH_2, B_PITCH, 1'b1, 1'b0, 1'b0, D_SCRATCH_4, SHIFT_16};
      6'd23: instruction = '{A_SCRATCH_2, B_SCRATCH_2, 1'b1, 1'b0, 1'b0, D_SCRATCH_5, SHIFT_16};
      6'd24: instruction = '{A_SCRATCH_3, B_ROLL, 1'b1, 1'b0, 1'b0, D_SCRATCH_6, SHIFT_16};
      6'd25: instruction = '{A_SCRATCH_3, B_SCRATCH_3, 1'b1, 1'b0, 1'b0, D_SCRATCH_7, SHIFT_16};

      // pitch sine and cosine
      6'd26: instruction = '{A_PITCH, B_ONE, 1'b1, 1'b0, 1'b0, D_NONE, SHIFT_16};
      6'd27: instruction = '{A_SCRATCH_4, B_SINE_TERM, 1'b0, 1'b1, 1'b0, D_SCRATCH_4, SHIFT_16};
      6'd28: instruction = '{A_ONE, B_ONE, 1'b1, 1'b0, 1'b0, D_NONE, SHIFT_16};
      6'd29: instruction = '{A_SCRATCH_2, B_COSINE_HALF, 1'b0, 1'b1, 1'b0, D_NONE, SHIFT_16};
      6'd30: instruction = '{A_SCRATCH_5, B_COSINE_TERM, 1'b0, 1'b0, 1'b0, D_SCRATCH_5, SHIFT_16};

      // roll sine and cosine
      6'd31: instruction = '{A_ROLL, B_ONE, 1'b1, 1'b0, 1'b0, D_NONE, SHIFT_16};
      6'd32: instruction = '{A_SCRATCH_6, B_SINE_TERM, 1'b0, 1'b1, 1'b0, D_SCRATCH_6, SHIFT_16};
      6'd33: instruction = '{A_ONE, B_ONE, 1'b1, 1'b0, 1'b0, D_NONE, SHIFT_16};
      6'd34: instruction = '{A_SCRATCH_3, B_COSINE_HALF, 1'b0, 1'b1, 1'b0, D_NONE, SHIFT_16};
      6'd35: instruction = '{A_SCRATCH_7, B_COSINE_TERM, 1'b0, 1'b0, 1'b0, D_SCRATCH_7, SHIFT_16};

      // pitch rotation of the ground frame
      6'd36: instruction = '{A_SCRATCH_4, B_GROUND_SZ, 1'b1, 1'b0, 1'b0, D_SCRATCH_0, SHIFT_16};
      6'd37: instruction = '{A_SCRATCH_5, B_GROUND_H, 1'b1, 1'b0, 1'b0, D_NONE, SHIFT_16};
      6'd38: instruction = '{A_SCRATCH_4, B_GROUND_ZFAR, 1'b0, 1'b1, 1'b0, D_SCRATCH_1, SHIFT_16};
      6'd39: instruction = '{A_SCRATCH_5, B_GROUND_SZ, 1'b1, 1'b1, 1'b0, D_H21, SHIFT_16};
      6'd40: instruction = '{A_SCRATCH_4, B_GROUND_H, 1'b1, 1'b0, 1'b0, D_NONE, SHIFT_16};
      6'd41: instruction = '{A_SCRATCH_5, B_GROUND_ZFAR, 1'b0, 1'b0, 1'b0, D_H22, SHIFT_16};

      // roll rotation, without the zero entries m01, m10 and m20
      6'd42: instruction = '{A_SCRATCH_7, B_GROUND_SX, 1'b1, 1'b0, 1'b0, D_SCRATCH_2, SHIFT_16};
      6'd43: instruction = '{A_SCRATCH_6, B_GROUND_SX, 1'b1, 1'b0, 1'b0, D_SCRATCH_3, SHIFT_16};
      6'd44: instruction = '{A_SCRATCH_6, B_SCRATCH_0, 1'b1, 1'b1, 1'b0, D_SCRATCH_4, SHIFT_16};
      6'd45: instruction = '{A_SCRATCH_7, B_SCRATCH_0, 1'b1, 1'b0, 1'b0, D_SCRATCH_5, SHIFT_16};
      6'd46: instruction = '{A_SCRATCH_7, B_GROUND_X0, 1'b1, 1'b0, 1'b0, D_NONE, SHIFT_16};
      6'd47: instruction = '{A_SCRATCH_6, B_SCRATCH_1, 1'b0, 1'b1, 1'b0, D_SCRATCH_0, SHIFT_16};
      6'd48: instruction = '{A_SCRATCH_6, B_GROUND_X0, 1'b1, 1'b0, 1'b0, D_NONE, SHIFT_16};
      6'd49: instruction = '{A_SCRATCH_7, B_SCRATCH_1, 1'b0, 1'b0, 1'b0, D_SCRATCH_1, SHIFT_16};

      // camera intrinsics
      6'd50: instruction = '{A_SCRATCH_2, B_FOCAL, 1'b1, 1'b0, 1'b0, D_H00, SHIFT_5_WIDE};
      6'd51: instruction = '{A_SCRATCH_3, B_FOCAL, 1'b1, 1'b0, 1'b0, D_H10, SHIFT_5_WIDE};
      6'd52: instruction = '{A_SCRATCH_4, B_FOCAL, 1'b1, 1'b0, 1'b0, D_NONE, SHIFT_5_WIDE};
      6'd53: instruction = '{A_H21, B_CENTER_X, 1'b0, 1'b0, 1'b0, D_H01, SHIFT_5_WIDE};
      6'd54: instruction = '{A_SCRATCH_5, B_FOCAL, 1'b1, 1'b0, 1'b0, D_NONE, SHIFT_5_WIDE};
      6'd55: instruction = '{A_H21, B_CENTER_Y, 1'b0, 1'b0, 1'b0, D_H11, SHIFT_5_WIDE};
      6'd56: instruction = '{A_SCRATCH_0, B_FOCAL, 1'b1, 1'b0, 1'b0, D_NONE, SHIFT_5_WIDE};
      6'd57: instruction = '{A_H22, B_CENTER_X, 1'b0, 1'b0, 1'b0, D_H02, SHIFT_5_WIDE};
      6'd58: instruction = '{A_SCRATCH_1, B_FOCAL, 1'b1, 1'b0, 1'b0, D_NONE, SHIFT_5_WIDE};
      6'd59: instruction = '{A_H22, B_CENTER_Y, 1'b0, 1'b0, 1'b0, D_H12, SHIFT_5_WIDE};
      default: instruction = NOP;
    endcase
  end

  // OPERAND SELECT
  logic signed [17:0] scratch [8];
  logic signed [17:0] h21;
  logic signed [17:0] h22;
  logic signed [7:0] theta_sum;
  logic signed [17:0] select_a;
  logic signed [17:0] select_b;
  destination_t issue_destination;

  assign theta_sum = $signed({2'b00, left_theta}) + $signed({2'b00, right_theta}) - 8'sd64;

  always_comb begin
    case (instruction.a_source)
      A_VANISH_Y: select_a = 18'(vanish_y);
      A_THETA_SUM: select_a = 18'(theta_sum);
      A_ONE: select_a = ONE;
      A_PITCH: select_a = pitch;
      A_PITCH_RATE: select_a = pitch_rate;
      A_ROLL: select_a = roll;
      A_ROLL_RATE: select_a = roll_rate;
      A_SCRATCH_0: select_a = scratch[0];
      A_SCRATCH_1: select_a = scratch[1];
      A_SCRATCH_2: select_a = scratch[2];
      A_SCRATCH_3: select_a = scratch[3];
      A_SCRATCH_4: select_a = scratch[4];
      A_SCRATCH_5: select_a = scratch[5];
      A_SCRATCH_6: select_a = scratch[6];
      A_SCRATCH_7: select_a = scratch[7];
      A_H21: select_a = h21;
      A_H22: select_a = h22;
      default: select_a = '0;
    endcase
  end

  // Every source fits 18 signed bits, so operands need no saturation.
  // Configuration fields are unsigned except x0; inv_f is taken as signed.
  always_comb begin
    case (instruction.b_source)
      B_INV_FOCAL: select_b = cfg.inv_focal;
      B_ROLL_SCALE: select_b = ROLL_SCALE;
      B_ONE: select_b = ONE;
      B_KA_PITCH: select_b = {2'b00, cfg.ka_pitch};
      B_KR_PITCH: select_b = {2'b00, cfg.kr_pitch};
      B_KA_ROLL: select_b = {2'b00, cfg.ka_roll};
      B_KR_ROLL: select_b = {2'b00, cfg.kr_roll};
      B_PITCH: select_b = pitch;
      B_ROLL: select_b = roll;
      B_SCRATCH_0: select_b = scratch[0];
      B_SCRATCH_1: select_b = scratch[1];
      B_SCRATCH_2: select_b = scratch[2];
      B_SCRATCH_3: select_b = scratch[3];
      B_SINE_TERM: select_b = SINE_TERM;
      B_COSINE_HALF: select_b = COSINE_HALF;
      B_COSINE_TERM: select_b = COSINE_TERM;
      B_GROUND_SX: select_b = {2'b00, cfg.ground_sx};
      B_GROUND_X0: select_b = cfg.ground_x0;
      B_GROUND_SZ: select_b = {2'b00, cfg.ground_sz};
      B_GROUND_ZFAR: select_b = {2'b00, cfg.ground_zfar};
      B_GROUND_H: select_b = {2'b00, cfg.ground_h};
      B_FOCAL: select_b = {6'b000000, cfg.focal};
      B_CENTER_X: select_b = {7'b0000000, cfg.cx};
      B_CENTER_Y: select_b = {7'b0000000, cfg.cy};
      default: select_b = '0;
    endcase
  end

  // Updates are dropped in a frame without a measurement, which leaves the prediction
  always_comb begin
    if (instruction.update && !measurement_valid) begin
      issue_destination = D_NONE;
    end else begin
      issue_destination = instruction.destination;
    end
  end

  // OPERAND REGISTERS
  logic signed [17:0] operand_a;
  logic [17:0] operand_b;
  logic operand_clear;
  logic operand_negate;
  destination_t operand_destination;
  scale_t operand_scale;

  always_ff @(posedge gated_clk) begin
    operand_a <= select_a;
    operand_b <= select_b;
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_clear <= 1'b0;
      operand_negate <= 1'b0;
      operand_destination <= D_NONE;
      operand_scale <= SHIFT_16;
    end else begin
      operand_clear <= instruction.clear;
      operand_negate <= instruction.negate;
      operand_destination <= issue_destination;
      operand_scale <= instruction.scale;
    end
  end

  // BOOTH PARTIAL PRODUCTS
  // Radix-4 digits of operand_b. Negating the product flips the sign of every digit.
  // Sign extension uses the constant-one form, so the vectors sum to the product modulo 2^40.
  logic [18:0] multiplier_bits;
  logic [8:0] digit_negative;
  logic [8:0][18:0] digit_row;
  logic [9:0][39:0] partial;

  assign multiplier_bits = {operand_b, 1'b0};

  for (genvar i = 0; i < 9; i++) begin : booth_digit
    logic [2:0] window;
    logic digit_one;
    logic digit_two;
    logic [18:0] magnitude;

    assign window = multiplier_bits[2 * i +: 3];
    assign digit_one = window[1] ^ window[0];
    assign digit_two = (window == 3'b100) || (window == 3'b011);
    assign digit_negative[i] = window[2] ^ operand_negate;
    assign magnitude = digit_one ? {operand_a[17], operand_a} : (digit_two ? {operand_a, 1'b0} : 19'd0);
    assign digit_row[i] = magnitude ^ {19{digit_negative[i]}};
  end

  assign partial[0] = {19'd0, ~digit_row[0][18], digit_row[0][18], digit_row[0]};

  for (genvar i = 1; i < 8; i++) begin : booth_row
    assign partial[i] = 40'({1'b1, ~digit_row[i][18], digit_row[i][17:0], 1'b0, digit_negative[i - 1]}) << (2 * i - 2);
  end

  assign partial[8] = {5'b11111, ~digit_row[8][18], digit_row[8][17:0], 1'b0, digit_negative[7], 14'd0};
  assign partial[9] = {23'd0, digit_negative[8], 16'd0};

  // CARRY-SAVE TREE
  function automatic logic [1:0][39:0] compress(input logic [39:0] x, input logic [39:0] y, input logic [39:0] z);
    compress[0] = x ^ y ^ z;
    compress[1] = {((x[38:0] & y[38:0]) | (x[38:0] & z[38:0]) | (y[38:0] & z[38:0])), 1'b0};
  endfunction

  logic [1:0][39:0] level_1a;
  logic [1:0][39:0] level_1b;
  logic [1:0][39:0] level_1c;
  logic [1:0][39:0] level_2a;
  logic [1:0][39:0] level_2b;
  logic [1:0][39:0] level_3;
  logic [1:0][39:0] level_4;
  logic [1:0][39:0] level_5;

  assign level_1a = compress(partial[0], partial[1], partial[2]);
  assign level_1b = compress(partial[3], partial[4], partial[5]);
  assign level_1c = compress(partial[6], partial[7], partial[8]);
  assign level_2a = compress(level_1a[0], level_1a[1], level_1b[0]);
  assign level_2b = compress(level_1b[1], level_1c[0], level_1c[1]);
  assign level_3 = compress(level_2a[0], level_2a[1], level_2b[0]);
  assign level_4 = compress(level_3[0], level_3[1], level_2b[1]);
  assign level_5 = compress(level_4[0], level_4[1], partial[9]);

  // PRODUCT REGISTERS
  logic [39:0] product_sum;
  logic [39:0] product_carry;
  logic product_clear;
  destination_t product_destination;
  scale_t product_scale;

  always_ff @(posedge gated_clk) begin
    product_sum <= level_5[0];
    product_carry <= level_5[1];
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      product_clear <= 1'b0;
      product_destination <= D_NONE;
      product_scale <= SHIFT_16;
    end else begin
      product_clear <= operand_clear;
      product_destination <= operand_destination;
      product_scale <= operand_scale;
    end
  end

  // ACCUMULATOR
  logic [39:0] accumulator;
  logic [39:0] addend;
  logic [1:0][39:0] merged;
  destination_t accumulate_destination;
  scale_t accumulate_scale;

  assign addend = product_clear ? 40'd0 : accumulator;
  assign merged = compress(addend, product_sum, product_carry);

  always_ff @(posedge gated_clk) begin
    accumulator <= merged[0] + merged[1];
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulate_destination <= D_NONE;
      accumulate_scale <= SHIFT_16;
    end else begin
      accumulate_destination <= product_destination;
      accumulate_scale <= product_scale;
    end
  end

  // WRITE-BACK SHIFT AND SATURATION
  logic signed [39:0] shifted;
  logic wide;
  logic overflow_18;
  logic overflow_24;
  logic [23:0] write_value;

  always_comb begin
    case (accumulate_scale)
      SHIFT_16: shifted = $signed(accumulator) >>> 16;
      SHIFT_12: shifted = $signed(accumulator) >>> 12;
      SHIFT_5_WIDE: shifted = $signed(accumulator) >>> 5;
      default: shifted = $signed(accumulator);
    endcase
  end

  assign wide = (accumulate_scale == SHIFT_5_WIDE);
  assign overflow_18 = shifted[39] ? !(&shifted[38:17]) : (|shifted[38:17]);
  assign overflow_24 = shifted[39] ? !(&shifted[38:23]) : (|shifted[38:23]);

  always_comb begin
    if (wide && overflow_24) begin
      write_value = {shifted[39], {23{!shifted[39]}}};
    end else if (wide) begin
      write_value = shifted[23:0];
    end else if (overflow_18) begin
      write_value = {{7{shifted[39]}}, {17{!shifted[39]}}};
    end else begin
      write_value = {{6{shifted[17]}}, shifted[17:0]};
    end
  end

  // FILTER STATE
  // The state and homography registers drive the outputs directly. They change during a
  // run and are stable from pose_done until the next pose_start.
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      pitch <= '0;
      pitch_rate <= '0;
      roll <= '0;
      roll_rate <= '0;
    end else begin
      case (accumulate_destination)
        D_PITCH: pitch <= write_value[17:0];
        D_PITCH_RATE: pitch_rate <= write_value[17:0];
        D_ROLL: roll <= write_value[17:0];
        D_ROLL_RATE: roll_rate <= write_value[17:0];
        default: ;
      endcase
    end
  end

  // SCRATCH REGISTERS
  always_ff @(posedge gated_clk) begin
    case (accumulate_destination)
      D_SCRATCH_0: scratch[0] <= write_value[17:0];
      D_SCRATCH_1: scratch[1] <= write_value[17:0];
      D_SCRATCH_2: scratch[2] <= write_value[17:0];
      D_SCRATCH_3: scratch[3] <= write_value[17:0];
      D_SCRATCH_4: scratch[4] <= write_value[17:0];
      D_SCRATCH_5: scratch[5] <= write_value[17:0];
      D_SCRATCH_6: scratch[6] <= write_value[17:0];
      D_SCRATCH_7: scratch[7] <= write_value[17:0];
      default: ;
    endcase
  end

  // HOMOGRAPHY
  logic [5:0][23:0] top_rows;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      top_rows <= '0;
      h21 <= '0;
      h22 <= '0;
    end else begin
      case (accumulate_destination)
        D_H00: top_rows[0] <= write_value;
        D_H01: top_rows[1] <= write_value;
        D_H02: top_rows[2] <= write_value;
        D_H10: top_rows[3] <= write_value;
        D_H11: top_rows[4] <= write_value;
        D_H12: top_rows[5] <= write_value;
        D_H21: h21 <= write_value[17:0];
        D_H22: h22 <= write_value[17:0];
        default: ;
      endcase
    end
  end

  // The bottom row is (0, m21, m22), so h20 is a constant zero
  assign homography[5:0] = top_rows;
  assign homography[6] = '0;
  assign homography[7] = 24'(h21);
  assign homography[8] = 24'(h22);

endmodule
