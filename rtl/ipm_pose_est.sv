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

  localparam int A_SOURCES = 18;
  localparam int B_SOURCES = 25;
  localparam int DESTINATIONS = 21;
  localparam instruction_t NOP = '{A_ZERO, B_ZERO, 1'b0, 1'b0, 1'b0, D_NONE, SHIFT_16};
  localparam logic [6:0] LAST_STEP = 7'd65;

  // Q1.16 one and the Taylor coefficients 1/6, 1/2, 1/24 in Q0.16
  localparam logic signed [17:0] ONE = 18'sd65536;
  localparam logic signed [17:0] SINE_TERM = 18'sd10923;
  localparam logic signed [17:0] COSINE_HALF = 18'sd32768;
  localparam logic signed [17:0] COSINE_TERM = 18'sd2731;

  // The roll gain 1608 is taken 32 times larger and written back through the five-bit shift, so the
  // write-back needs no unshifted width. The roll measurement never leaves 18 bits, so the result
  // is the same.
  localparam logic signed [17:0] ROLL_SCALE = 18'sd51456;

  // SEQUENCER
  logic busy;
  logic [6:0] program_counter;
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
        program_counter <= program_counter + 7'd1;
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
  // The word of each step is decoded and registered one cycle ahead of the operand select.
  // A result is written back five cycles after its last term issues (operand, product,
  // accumulate, shift and write registers), so a dependent step issues at least five steps
  // later. Steps 61 to 65 drain the pipeline.
  // Scratch 0 and 1 hold the measurements, the innovations, m11 and m12, then n02 and n12.
  // Scratch 2 to 7 hold the powers of both angles, then the sines and cosines, then n00 to n11.
  function automatic instruction_t microcode(input logic [6:0] step);
    case (step)
      // prediction and measurements
      7'd0: return '{A_PITCH, B_ONE, 1'b1, 1'b0, 1'b0, D_NONE, SHIFT_16};
      7'd1: return '{A_PITCH_RATE, B_ONE, 1'b0, 1'b0, 1'b0, D_PITCH, SHIFT_16};
      7'd2: return '{A_VANISH_Y, B_INV_FOCAL, 1'b1, 1'b1, 1'b0, D_SCRATCH_0, SHIFT_12};
      7'd3: return '{A_ROLL, B_ONE, 1'b1, 1'b0, 1'b0, D_NONE, SHIFT_16};
      7'd4: return '{A_ROLL_RATE, B_ONE, 1'b0, 1'b0, 1'b0, D_ROLL, SHIFT_16};
      7'd5: return '{A_THETA_SUM, B_ROLL_SCALE, 1'b1, 1'b0, 1'b0, D_SCRATCH_1, SHIFT_5_WIDE};

      // innovation
      7'd6: return '{A_PITCH, B_ONE, 1'b1, 1'b1, 1'b0, D_NONE, SHIFT_16};
      7'd7: return '{A_SCRATCH_0, B_ONE, 1'b0, 1'b0, 1'b0, D_SCRATCH_0, SHIFT_16};
      7'd9: return '{A_ROLL, B_ONE, 1'b1, 1'b1, 1'b0, D_NONE, SHIFT_16};
      7'd10: return '{A_SCRATCH_1, B_ONE, 1'b0, 1'b0, 1'b0, D_SCRATCH_1, SHIFT_16};

      // angle and rate update, pitch square
      7'd11: return '{A_PITCH, B_ONE, 1'b1, 1'b0, 1'b0, D_NONE, SHIFT_16};
      7'd12: return '{A_SCRATCH_0, B_KA_PITCH, 1'b0, 1'b0, 1'b1, D_PITCH, SHIFT_16};
      7'd13: return '{A_PITCH_RATE, B_ONE, 1'b1, 1'b0, 1'b0, D_NONE, SHIFT_16};
      7'd14: return '{A_SCRATCH_0, B_KR_PITCH, 1'b0, 1'b0, 1'b1, D_PITCH_RATE, SHIFT_16};
      7'd15: return '{A_ROLL, B_ONE, 1'b1, 1'b0, 1'b0, D_NONE, SHIFT_16};
      7'd16: return '{A_SCRATCH_1, B_KA_ROLL, 1'b0, 1'b0, 1'b1, D_ROLL, SHIFT_16};
      7'd17: return '{A_PITCH, B_PITCH, 1'b1, 1'b0, 1'b0, D_SCRATCH_2, SHIFT_16};
      7'd18: return '{A_ROLL_RATE, B_ONE, 1'b1, 1'b0, 1'b0, D_NONE, SHIFT_16};
      7'd19: return '{A_SCRATCH_1, B_KR_ROLL, 1'b0, 1'b0, 1'b1, D_ROLL_RATE, SHIFT_16};

      // powers
      7'd21: return '{A_ROLL, B_ROLL, 1'b1, 1'b0, 1'b0, D_SCRATCH_3, SHIFT_16};
      7'd22: return '{A_SCRATCH_2, B_SCRATCH_2, 1'b1, 1'b0, 1'b0, D_SCRATCH_5, SHIFT_16};
      7'd23: return '{A_SCRATCH_2, B_PITCH, 1'b1, 1'b0, 1'b0, D_SCRATCH_4, SHIFT_16};

      // sines and cosines, between the roll powers
      7'd25: return '{A_ONE, B_ONE, 1'b1, 1'b0, 1'b0, D_NONE, SHIFT_16};
      7'd26: return '{A_SCRATCH_2, B_COSINE_HALF, 1'b0, 1'b1, 1'b0, D_NONE, SHIFT_16};
      7'd27: return '{A_SCRATCH_5, B_COSINE_TERM, 1'b0, 1'b0, 1'b0, D_SCRATCH_5, SHIFT_16};
      7'd28: return '{A_SCRATCH_3, B_SCRATCH_3, 1'b1, 1'b0, 1'b0, D_SCRATCH_7, SHIFT_16};
      7'd29: return '{A_PITCH, B_ONE, 1'b1, 1'b0, 1'b0, D_NONE, SHIFT_16};
      7'd30: return '{A_SCRATCH_4, B_SINE_TERM, 1'b0, 1'b1, 1'b0, D_SCRATCH_4, SHIFT_16};
      7'd31: return '{A_SCRATCH_3, B_ROLL, 1'b1, 1'b0, 1'b0, D_SCRATCH_6, SHIFT_16};
      7'd32: return '{A_ONE, B_ONE, 1'b1, 1'b0, 1'b0, D_NONE, SHIFT_16};
      7'd33: return '{A_SCRATCH_3, B_COSINE_HALF, 1'b0, 1'b1, 1'b0, D_NONE, SHIFT_16};
      7'd34: return '{A_SCRATCH_7, B_COSINE_TERM, 1'b0, 1'b0, 1'b0, D_SCRATCH_7, SHIFT_16};

      // pitch rotation of the ground frame, with the roll sine
      7'd35: return '{A_SCRATCH_5, B_GROUND_H, 1'b1, 1'b0, 1'b0, D_NONE, SHIFT_16};
      7'd36: return '{A_SCRATCH_4, B_GROUND_ZFAR, 1'b0, 1'b1, 1'b0, D_SCRATCH_1, SHIFT_16};
      7'd37: return '{A_ROLL, B_ONE, 1'b1, 1'b0, 1'b0, D_NONE, SHIFT_16};
      7'd38: return '{A_SCRATCH_6, B_SINE_TERM, 1'b0, 1'b1, 1'b0, D_SCRATCH_6, SHIFT_16};
      7'd39: return '{A_SCRATCH_4, B_GROUND_SZ, 1'b1, 1'b0, 1'b0, D_SCRATCH_0, SHIFT_16};
      7'd40: return '{A_SCRATCH_4, B_GROUND_H, 1'b1, 1'b0, 1'b0, D_NONE, SHIFT_16};
      7'd41: return '{A_SCRATCH_5, B_GROUND_ZFAR, 1'b0, 1'b0, 1'b0, D_H22, SHIFT_16};
      7'd42: return '{A_SCRATCH_5, B_GROUND_SZ, 1'b1, 1'b1, 1'b0, D_H21, SHIFT_16};

      // roll rotation, without the zero entries m01, m10 and m20
      7'd43: return '{A_SCRATCH_7, B_GROUND_SX, 1'b1, 1'b0, 1'b0, D_SCRATCH_2, SHIFT_16};
      7'd44: return '{A_SCRATCH_6, B_SCRATCH_0, 1'b1, 1'b1, 1'b0, D_SCRATCH_4, SHIFT_16};
      7'd45: return '{A_SCRATCH_7, B_SCRATCH_0, 1'b1, 1'b0, 1'b0, D_SCRATCH_5, SHIFT_16};
      7'd46: return '{A_SCRATCH_7, B_GROUND_X0, 1'b1, 1'b0, 1'b0, D_NONE, SHIFT_16};
      7'd47: return '{A_SCRATCH_6, B_SCRATCH_1, 1'b0, 1'b1, 1'b0, D_SCRATCH_0, SHIFT_16};
      7'd48: return '{A_SCRATCH_6, B_GROUND_X0, 1'b1, 1'b0, 1'b0, D_NONE, SHIFT_16};
      7'd49: return '{A_SCRATCH_7, B_SCRATCH_1, 1'b0, 1'b0, 1'b0, D_SCRATCH_1, SHIFT_16};
      7'd50: return '{A_SCRATCH_6, B_GROUND_SX, 1'b1, 1'b0, 1'b0, D_SCRATCH_3, SHIFT_16};

      // camera intrinsics
      7'd51: return '{A_SCRATCH_4, B_FOCAL, 1'b1, 1'b0, 1'b0, D_NONE, SHIFT_5_WIDE};
      7'd52: return '{A_H21, B_CENTER_X, 1'b0, 1'b0, 1'b0, D_H01, SHIFT_5_WIDE};
      7'd53: return '{A_SCRATCH_0, B_FOCAL, 1'b1, 1'b0, 1'b0, D_NONE, SHIFT_5_WIDE};
      7'd54: return '{A_H22, B_CENTER_X, 1'b0, 1'b0, 1'b0, D_H02, SHIFT_5_WIDE};
      7'd55: return '{A_SCRATCH_5, B_FOCAL, 1'b1, 1'b0, 1'b0, D_NONE, SHIFT_5_WIDE};
      7'd56: return '{A_H21, B_CENTER_Y, 1'b0, 1'b0, 1'b0, D_H11, SHIFT_5_WIDE};
      7'd57: return '{A_SCRATCH_1, B_FOCAL, 1'b1, 1'b0, 1'b0, D_NONE, SHIFT_5_WIDE};
      7'd58: return '{A_H22, B_CENTER_Y, 1'b0, 1'b0, 1'b0, D_H12, SHIFT_5_WIDE};
      7'd59: return '{A_SCRATCH_3, B_FOCAL, 1'b1, 1'b0, 1'b0, D_H10, SHIFT_5_WIDE};
      7'd60: return '{A_SCRATCH_2, B_FOCAL, 1'b1, 1'b0, 1'b0, D_H00, SHIFT_5_WIDE};
      default: return NOP;
    endcase
  endfunction

  instruction_t instruction;
  instruction_t instruction_ahead;

  assign instruction = microcode(program_counter);
  assign instruction_ahead = microcode(program_counter + 7'd1);

  // OPERAND ROUTES
  // Sources from outside the estimator (vanishing point, peak codes, configuration) reach the
  // multiplier through the external and configuration operand registers, which load the operand of
  // the next step. Each operand then picks one-hot among nearby registers and constants. The first
  // step takes no outside operand, because these registers load only while the estimator runs.
  localparam logic [A_SOURCES-1:0] A_EXTERNAL = A_SOURCES'((1 << A_VANISH_Y) | (1 << A_THETA_SUM));
  localparam logic [B_SOURCES-1:0] B_CONFIG = B_SOURCES'((1 << B_INV_FOCAL) | (1 << B_KA_PITCH)
      | (1 << B_KR_PITCH) | (1 << B_KA_ROLL) | (1 << B_KR_ROLL) | (1 << B_GROUND_SX)
      | (1 << B_GROUND_X0) | (1 << B_GROUND_SZ) | (1 << B_GROUND_ZFAR) | (1 << B_GROUND_H)
      | (1 << B_FOCAL) | (1 << B_CENTER_X) | (1 << B_CENTER_Y));

  logic [A_SOURCES-1:0] a_route;
  logic [B_SOURCES-1:0] b_route;
  logic [B_SOURCES-1:0] b_route_ahead;

  assign a_route = A_SOURCES'(1) << instruction.a_source;
  assign b_route = B_SOURCES'(1) << instruction.b_source;
  assign b_route_ahead = B_SOURCES'(1) << instruction_ahead.b_source;

  // ISSUE REGISTERS
  // Updates are dropped in a frame without a measurement, which leaves the prediction.
  logic [A_SOURCES-1:0] issue_a_select;
  logic issue_a_external;
  logic [B_SOURCES-1:0] issue_b_select;
  logic issue_b_config;
  logic issue_clear;
  logic issue_negate;
  destination_t issue_destination;
  scale_t issue_scale;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_a_select <= '0;
      issue_a_external <= 1'b0;
      issue_b_select <= '0;
      issue_b_config <= 1'b0;
      issue_clear <= 1'b0;
      issue_negate <= 1'b0;
      issue_destination <= D_NONE;
      issue_scale <= SHIFT_16;
    end else begin
      issue_a_select <= a_route & ~A_EXTERNAL;
      issue_a_external <= |(a_route & A_EXTERNAL);
      issue_b_select <= b_route & ~B_CONFIG;
      issue_b_config <= |(b_route & B_CONFIG);
      issue_clear <= instruction.clear;
      issue_negate <= instruction.negate;
      if (instruction.update && !measurement_valid) begin
        issue_destination <= D_NONE;
      end else begin
        issue_destination <= instruction.destination;
      end
      issue_scale <= instruction.scale;
    end
  end

  // EXTERNAL AND CONFIGURATION OPERANDS
  // Every source fits 18 signed bits, so operands need no saturation.
  // Configuration fields are unsigned except x0; inv_f is taken as signed.
  logic signed [7:0] theta_sum;
  logic external_theta;
  logic signed [17:0] external_operand;
  logic [B_SOURCES-1:0] config_select;
  logic [B_SOURCES-1:0][17:0] config_source;
  logic [17:0] config_value;
  logic [17:0] config_operand;

  assign theta_sum = $signed({2'b00, left_theta}) + $signed({2'b00, right_theta}) - 8'sd64;

  always_comb begin
    config_source = '0;
    config_source[B_INV_FOCAL] = cfg.inv_focal;
    config_source[B_KA_PITCH] = {2'b00, cfg.ka_pitch};
    config_source[B_KR_PITCH] = {2'b00, cfg.kr_pitch};
    config_source[B_KA_ROLL] = {2'b00, cfg.ka_roll};
    config_source[B_KR_ROLL] = {2'b00, cfg.kr_roll};
    config_source[B_GROUND_SX] = {2'b00, cfg.ground_sx};
    config_source[B_GROUND_X0] = cfg.ground_x0;
    config_source[B_GROUND_SZ] = {2'b00, cfg.ground_sz};
    config_source[B_GROUND_ZFAR] = {2'b00, cfg.ground_zfar};
    config_source[B_GROUND_H] = {2'b00, cfg.ground_h};
    config_source[B_FOCAL] = {6'b000000, cfg.focal};
    config_source[B_CENTER_X] = {7'b0000000, cfg.cx};
    config_source[B_CENTER_Y] = {7'b0000000, cfg.cy};
    config_value = '0;
    for (int i = 0; i < B_SOURCES; i++) begin
      config_value = config_value | (config_source[i] & {18{config_select[i]}});
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      external_theta <= 1'b0;
      config_select <= '0;
    end else begin
      external_theta <= (instruction_ahead.a_source == A_THETA_SUM);
      config_select <= b_route_ahead & B_CONFIG;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (external_theta) begin
      external_operand <= 18'(theta_sum);
    end else begin
      external_operand <= 18'(vanish_y);
    end
    config_operand <= config_value;
  end

  // OPERAND SELECT
  logic signed [17:0] scratch [8];
  logic signed [17:0] h21;
  logic signed [17:0] h22;
  logic [A_SOURCES-1:0][17:0] a_source;
  logic [B_SOURCES-1:0][17:0] b_source;
  logic [17:0] select_a;
  logic [17:0] select_b;

  always_comb begin
    a_source = '0;
    a_source[A_ONE] = ONE;
    a_source[A_PITCH] = pitch;
    a_source[A_PITCH_RATE] = pitch_rate;
    a_source[A_ROLL] = roll;
    a_source[A_ROLL_RATE] = roll_rate;
    a_source[A_SCRATCH_0] = scratch[0];
    a_source[A_SCRATCH_1] = scratch[1];
    a_source[A_SCRATCH_2] = scratch[2];
    a_source[A_SCRATCH_3] = scratch[3];
    a_source[A_SCRATCH_4] = scratch[4];
    a_source[A_SCRATCH_5] = scratch[5];
    a_source[A_SCRATCH_6] = scratch[6];
    a_source[A_SCRATCH_7] = scratch[7];
    a_source[A_H21] = h21;
    a_source[A_H22] = h22;
  end

  always_comb begin
    b_source = '0;
    b_source[B_ROLL_SCALE] = ROLL_SCALE;
    b_source[B_ONE] = ONE;
    b_source[B_PITCH] = pitch;
    b_source[B_ROLL] = roll;
    b_source[B_SCRATCH_0] = scratch[0];
    b_source[B_SCRATCH_1] = scratch[1];
    b_source[B_SCRATCH_2] = scratch[2];
    b_source[B_SCRATCH_3] = scratch[3];
    b_source[B_SINE_TERM] = SINE_TERM;
    b_source[B_COSINE_HALF] = COSINE_HALF;
    b_source[B_COSINE_TERM] = COSINE_TERM;
  end

  always_comb begin
    select_a = external_operand & {18{issue_a_external}};
    for (int i = 0; i < A_SOURCES; i++) begin
      select_a = select_a | (a_source[i] & {18{issue_a_select[i]}});
    end
    select_b = config_operand & {18{issue_b_config}};
    for (int i = 0; i < B_SOURCES; i++) begin
      select_b = select_b | (b_source[i] & {18{issue_b_select[i]}});
    end
  end

  // BOOTH DIGITS
  // Radix-4 digits of operand b, encoded ahead of the operand registers. Negating the product
  // flips the sign of every digit.
  logic [18:0] multiplier_bits;
  logic [8:0] select_one;
  logic [8:0] select_two;
  logic [8:0] select_negative;

  assign multiplier_bits = {select_b, 1'b0};

  for (genvar i = 0; i < 9; i++) begin : booth_digit
    logic [2:0] window;

    assign window = multiplier_bits[2 * i +: 3];
    assign select_one[i] = window[1] ^ window[0];
    assign select_two[i] = (window == 3'b100) || (window == 3'b011);
    assign select_negative[i] = window[2] ^ issue_negate;
  end

  // OPERAND REGISTERS
  logic signed [17:0] operand_a;
  logic [8:0] digit_one;
  logic [8:0] digit_two;
  logic [8:0] digit_negative;
  logic operand_clear;
  destination_t operand_destination;
  scale_t operand_scale;

  always_ff @(posedge gated_clk) begin
    operand_a <= select_a;
    digit_one <= select_one;
    digit_two <= select_two;
    digit_negative <= select_negative;
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_clear <= 1'b0;
      operand_destination <= D_NONE;
      operand_scale <= SHIFT_16;
    end else begin
      operand_clear <= issue_clear;
      operand_destination <= issue_destination;
      operand_scale <= issue_scale;
    end
  end

  // BOOTH PARTIAL PRODUCTS
  // Sign extension uses the constant-one form, so the vectors sum to the product modulo 2^40.
  logic [8:0][18:0] digit_row;
  logic [9:0][39:0] partial;

  for (genvar i = 0; i < 9; i++) begin : booth_row
    logic [18:0] magnitude;

    assign magnitude = digit_one[i] ? {operand_a[17], operand_a} : (digit_two[i] ? {operand_a, 1'b0} : 19'd0);
    assign digit_row[i] = magnitude ^ {19{digit_negative[i]}};
  end

  assign partial[0] = {19'd0, ~digit_row[0][18], digit_row[0][18], digit_row[0]};

  for (genvar i = 1; i < 8; i++) begin : booth_shift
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
  destination_t product_destination;
  scale_t product_scale;

  always_ff @(posedge gated_clk) begin
    product_sum <= level_5[0];
    product_carry <= level_5[1];
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      product_destination <= D_NONE;
      product_scale <= SHIFT_16;
    end else begin
      product_destination <= operand_destination;
      product_scale <= operand_scale;
    end
  end

  // ACCUMULATOR
  // The accumulator register is cleared on its way in when the term behind it starts a new sum, so
  // the wide clear runs beside the adder. The finished sum goes to the write-back in a copy of its
  // own, without the five low bits that no shift keeps.
  logic [39:0] accumulator;
  logic [1:0][39:0] merged;
  logic [39:0] total;
  logic signed [34:0] accumulated;
  destination_t accumulate_destination;
  scale_t accumulate_scale;

  assign merged = compress(accumulator, product_sum, product_carry);
  assign total = merged[0] + merged[1];

  always_ff @(posedge gated_clk) begin
    if (operand_clear) begin
      accumulator <= '0;
    end else begin
      accumulator <= total;
    end
    accumulated <= total[39:5];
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
  logic signed [34:0] shifted;
  logic wide;
  logic overflow_18;
  logic overflow_24;
  logic [23:0] write_value;

  always_comb begin
    case (accumulate_scale)
      SHIFT_16: shifted = accumulated >>> 11;
      SHIFT_12: shifted = accumulated >>> 7;
      default: shifted = accumulated;
    endcase
  end

  assign wide = (accumulate_scale == SHIFT_5_WIDE);
  assign overflow_18 = shifted[34] ? !(&shifted[33:17]) : (|shifted[33:17]);
  assign overflow_24 = shifted[34] ? !(&shifted[33:23]) : (|shifted[33:23]);

  always_comb begin
    if (wide && overflow_24) begin
      write_value = {shifted[34], {23{!shifted[34]}}};
    end else if (wide) begin
      write_value = shifted[23:0];
    end else if (overflow_18) begin
      write_value = {{7{shifted[34]}}, {17{!shifted[34]}}};
    end else begin
      write_value = {{6{shifted[17]}}, shifted[17:0]};
    end
  end

  // WRITE REGISTERS
  // The saturated result and a one-hot write enable take a register stage of their own, ahead of
  // the wide fanout to the destinations.
  logic [23:0] result;
  logic [DESTINATIONS-1:0] write_enable;

  always_ff @(posedge gated_clk) begin
    result <= write_value;
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable <= '0;
    end else begin
      write_enable <= (DESTINATIONS'(1) << accumulate_destination) & ~DESTINATIONS'(1);
    end
  end

  // WORD GATES
  // Each result word has its own gate on the root clock, open on the edges on which the unit gate
  // passes the clock and the word's write enable is set.
  logic unit_open;
  logic [DESTINATIONS-1:1] word_clk;

  assign unit_open = busy || !rst_n;

  for (genvar i = 1; i < DESTINATIONS; i++) begin : g_word
    ipm_clock_gate word_gate (
      .clk(clk),
      .rst_n(1'b1),
      .enable(unit_open && write_enable[i]),
      .test_enable(scan_en),
      .gated_clk(word_clk[i])
    );
  end

  // FILTER STATE
  // The state and homography registers drive the outputs directly. They change during a
  // run and are stable from pose_done until the next pose_start.
  always_ff @(posedge word_clk[D_PITCH] or negedge rst_n) begin
    if (!rst_n) begin
      pitch <= '0;
    end else begin
      pitch <= result[17:0];
    end
  end

  always_ff @(posedge word_clk[D_PITCH_RATE] or negedge rst_n) begin
    if (!rst_n) begin
      pitch_rate <= '0;
    end else begin
      pitch_rate <= result[17:0];
    end
  end

  always_ff @(posedge word_clk[D_ROLL] or negedge rst_n) begin
    if (!rst_n) begin
      roll <= '0;
    end else begin
      roll <= result[17:0];
    end
  end

  always_ff @(posedge word_clk[D_ROLL_RATE] or negedge rst_n) begin
    if (!rst_n) begin
      roll_rate <= '0;
    end else begin
      roll_rate <= result[17:0];
    end
  end

  // SCRATCH REGISTERS
  for (genvar i = 0; i < 8; i++) begin : g_scratch
    logic signed [17:0] word;

    always_ff @(posedge word_clk[int'(D_SCRATCH_0) + i]) begin
      word <= result[17:0];
    end

    assign scratch[i] = word;
  end

  // HOMOGRAPHY
  logic [5:0][23:0] top_rows;

  for (genvar i = 0; i < 6; i++) begin : g_top_row
    logic [23:0] word;

    always_ff @(posedge word_clk[int'(D_H00) + i] or negedge rst_n) begin
      if (!rst_n) begin
        word <= '0;
      end else begin
        word <= result;
      end
    end

    assign top_rows[i] = word;
  end

  always_ff @(posedge word_clk[D_H21] or negedge rst_n) begin
    if (!rst_n) begin
      h21 <= '0;
    end else begin
      h21 <= result[17:0];
    end
  end

  always_ff @(posedge word_clk[D_H22] or negedge rst_n) begin
    if (!rst_n) begin
      h22 <= '0;
    end else begin
      h22 <= result[17:0];
    end
  end

  // The bottom row is (0, m21, m22), so h20 is a constant zero
  assign homography[5:0] = top_rows;
  assign homography[6] = '0;
  assign homography[7] = 24'(h21);
  assign homography[8] = 24'(h22);

endmodule
