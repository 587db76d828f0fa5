// Hough vote lane: theta code, table lookup and rho bin address.
module ipm_vote_lane #(
  parameter int THETA_LANES = 4,
  parameter int LANE = 0
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  ipm_pkg::ipm_cfg_t            cfg,              // frame's vote copy, sampled with pix_valid
  input  logic                         pix_valid,
  input  logic signed [11:0]           pix_x,
  input  logic signed [11:0]           pix_y,
  input  logic [5:0]                   pix_angle,
  input  logic [3:0]                   pix_weight,
  input  logic                         pix_band,
  output logic [4/THETA_LANES-1:0]     vote_valid,       // bit j: bank LANE + j * THETA_LANES
  output logic [7:0]                   vote_addr,
  output logic                         vote_half,
  output logic [3:0]                   vote_weight,
  output logic                         busy
);

  localparam int BANKS_PER_LANE = 4 / THETA_LANES;

  // CLOCK GATE
  logic gated_clk;
  logic lane_active;

  ipm_clock_gate clock_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(lane_active),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  // VOTE CODE
  // The code k of bank b is the one of g-1 .. g+2 with k mod 4 equal to b, so its two low bits are
  // the bank number. With g = 4 q + p, the upper four bits are q - 1 for p = 0 and b = 3, q + 1 for
  // b + 1 < p, and q otherwise; all three are formed at once and the phase p picks one.
  typedef struct packed {
    logic       ok;
    logic [5:0] code;
    logic [1:0] index_high;
  } vote_code_t;

  function automatic vote_code_t vote_code(input logic [5:0] angle, input logic [1:0] bank, input logic [5:0] base);
    logic [3:0] quarter;
    logic [1:0] phase;
    logic       down;
    logic       up;
    logic [3:0] code_upper;
    logic [6:0] index;
    vote_code_t result;
    quarter = angle[5:2];
    phase = angle[1:0];
    down = (phase == 2'd0) && (bank == 2'd3);
    up = ({1'b0, bank} + 3'd1 < {1'b0, phase});
    code_upper = down ? quarter - 4'd1 : (up ? quarter + 4'd1 : quarter);
    result.code = {code_upper, bank};
    index = {1'b0, result.code} - {1'b0, base};
    result.ok = !(down && quarter == 4'd0) && !(up && quarter == 4'd15) && (index[6:4] == 3'b000);
    result.index_high = index[3:2];
    return result;
  endfunction

  // TABLES
  // Each entry is a constant, so that no arithmetic follows the lookup.
  logic [63:0][30:0] trig_table;

  for (genvar k = 0; k < 64; k++) begin : g_table
    assign trig_table[k] = {15'(ipm_pkg::sin_q14(6'(k))), ipm_pkg::cos_q14(6'(k))};
  end

  // VOTE SOURCE
  // With two lanes the second vote of a pixel is taken one cycle later from a held copy, together with
  // the configuration fields selected for it, because the vote copy may change at the next frame start.
  // Its code and offset are worked out on arrival, so the cycle that sends it only selects. Both bands'
  // index checks are made, and pix_band, which comes from far away, picks one at the end.
  logic signed [10:0]        pix_negative_offset;
  vote_code_t                first_code;

  logic [BANKS_PER_LANE-1:0] source_valid;
  logic signed [11:0]        source_x;
  logic signed [11:0]        source_y;
  logic [3:0]                source_weight;
  logic                      source_band;
  logic signed [10:0]        source_negative_offset;
  logic [2:0]                source_shift;
  vote_code_t                source_code;
  logic                      second_pending;

  assign pix_negative_offset = pix_band ? -11'(cfg.off_right) : -11'(cfg.off_left);
  assign first_code = pix_band ? vote_code(pix_angle, 2'(LANE), cfg.base_right)
                               : vote_code(pix_angle, 2'(LANE), cfg.base_left);

  if (THETA_LANES == 4) begin : g_single
    assign source_valid = pix_valid & first_code.ok;
    assign source_x = pix_x;
    assign source_y = pix_y;
    assign source_weight = pix_weight;
    assign source_band = pix_band;
    assign source_negative_offset = pix_negative_offset;
    assign source_shift = cfg.rho_shift;
    assign source_code = first_code;
    assign second_pending = 1'b0;
  end else begin : g_alternate
    logic signed [11:0] held_x;
    logic signed [11:0] held_y;
    logic [3:0]         held_weight;
    logic               held_band;
    logic signed [10:0] held_negative_offset;
    logic [2:0]         held_shift;
    vote_code_t         held_code;

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        second_pending <= 1'b0;
      end else begin
        second_pending <= pix_valid;
      end
    end

    // The copy is taken in every cycle but the one that sends it, which keeps pix_valid's load small
    always_ff @(posedge gated_clk) begin
      if (!second_pending) begin
        held_x <= pix_x;
        held_y <= pix_y;
        held_weight <= pix_weight;
        held_band <= pix_band;
        held_negative_offset <= pix_negative_offset;
        held_shift <= cfg.rho_shift;
        held_code <= pix_band ? vote_code(pix_angle, 2'(LANE + 2), cfg.base_right)
                              : vote_code(pix_angle, 2'(LANE + 2), cfg.base_left);
      end
    end

    assign source_valid = second_pending ? {held_code.ok, 1'b0} : {1'b0, pix_valid & first_code.ok};
    assign source_x = second_pending ? held_x : pix_x;
    assign source_y = second_pending ? held_y : pix_y;
    assign source_weight = second_pending ? held_weight : pix_weight;
    assign source_band = second_pending ? held_band : pix_band;
    assign source_negative_offset = second_pending ? held_negative_offset : pix_negative_offset;
    assign source_shift = second_pending ? held_shift : cfg.rho_shift;
    assign source_code = second_pending ? held_code : first_code;

    always_ff @(posedge clk) begin
      assert (!(pix_valid && second_pending));
    end
  end

  // THETA STAGE
  logic [BANKS_PER_LANE-1:0] stage_valid_theta_bank;
  logic                      stage_valid_theta;
  logic signed [11:0]        theta_x;
  logic signed [11:0]        theta_y;
  logic signed [15:0]        theta_cos;
  logic [14:0]               theta_sin;
  logic signed [10:0]        theta_negative_offset;
  logic [2:0]                theta_shift;
  logic [2:0]                theta_word_high;
  logic [3:0]                theta_weight;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid_theta_bank <= '0;
    end else begin
      stage_valid_theta_bank <= source_valid;
    end
  end

  assign stage_valid_theta = |stage_valid_theta_bank;

  always_ff @(posedge gated_clk) begin
    theta_x <= source_x;
    theta_y <= source_y;
    {theta_sin, theta_cos} <= trig_table[source_code.code];
    theta_negative_offset <= source_negative_offset;
    theta_shift <= source_shift;
    theta_word_high <= {source_band, source_code.index_high};
    theta_weight <= source_weight;
  end

  // PRODUCTS
  // The table values are split at bit 8 so that each partial product is a 12 x 8 multiply.
  logic [BANKS_PER_LANE-1:0] stage_valid_products_bank;
  logic                      stage_valid_products;
  logic signed [19:0]        product_x_high;
  logic signed [20:0]        product_x_low;
  logic signed [19:0]        product_y_high;
  logic signed [20:0]        product_y_low;
  logic signed [10:0]        products_negative_offset;
  logic [2:0]                products_shift;
  logic [7:0]                products_shift_select;
  logic [2:0]                products_word_high;
  logic [3:0]                products_weight;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid_products_bank <= '0;
    end else begin
      stage_valid_products_bank <= stage_valid_theta_bank;
    end
  end

  assign stage_valid_products = |stage_valid_products_bank;

  always_ff @(posedge gated_clk) begin
    product_x_high <= theta_x * signed'(theta_cos[15:8]);
    product_x_low <= theta_x * signed'({1'b0, theta_cos[7:0]});
    product_y_high <= theta_y * signed'({1'b0, theta_sin[14:8]});
    product_y_low <= theta_y * signed'({1'b0, theta_sin[7:0]});
    products_negative_offset <= theta_negative_offset;
    products_shift <= theta_shift;
    products_shift_select <= 8'd1 << theta_shift;
    products_word_high <= theta_word_high;
    products_weight <= theta_weight;
  end

  // SUM
  // The rounding half and the rho offset enter as one bias, (1 - 2 off) << (13 + shift), so that
  // bin = (x C + y S + bias) >>> (14 + shift) exactly. The shift comes one-hot from the products
  // stage. The five terms are reduced in carry-save form, the bias last, so that only one
  // carry-propagate adder remains.
  function automatic logic [63:0] carry_save(input logic [31:0] a, input logic [31:0] b, input logic [31:0] c);
    logic [31:0] sum_bits;
    logic [31:0] carry_bits;
    sum_bits = a ^ b ^ c;
    carry_bits = (a & b) | (a & c) | (b & c);
    return {carry_bits[30:0], 1'b0, sum_bits};
  endfunction

  logic [31:0]        bias;
  logic [63:0]        reduce_first;
  logic [63:0]        reduce_second;
  logic [63:0]        reduce_third;
  logic [31:0]        total;

  always_comb begin
    bias = '0;
    for (int i = 0; i < 8; i++) begin
      bias = bias | ({32{products_shift_select[i]}} & (32'(signed'({products_negative_offset, 1'b1})) << (13 + i)));
    end
  end

  assign reduce_first = carry_save(32'(product_x_high) <<< 8, 32'(product_y_high) <<< 8, 32'(product_x_low));
  assign reduce_second = carry_save(reduce_first[63:32], reduce_first[31:0], 32'(product_y_low));
  assign reduce_third = carry_save(reduce_second[63:32], reduce_second[31:0], bias);
  assign total = reduce_third[63:32] + reduce_third[31:0];

  logic [BANKS_PER_LANE-1:0] stage_valid_sum_bank;
  logic                      stage_valid_sum;
  logic [17:0]               sum;              // total[31:14], the lower bits only carry
  logic [2:0]                sum_shift;
  logic [2:0]                sum_word_high;
  logic [3:0]                sum_weight;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid_sum_bank <= '0;
    end else begin
      stage_valid_sum_bank <= stage_valid_products_bank;
    end
  end

  assign stage_valid_sum = |stage_valid_sum_bank;

  always_ff @(posedge gated_clk) begin
    sum <= total[31:14];
    sum_shift <= products_shift;
    sum_word_high <= products_word_high;
    sum_weight <= products_weight;
  end

  // BIN
  // The bin is total[19 + shift : 14 + shift]; it is in range when the total is not negative and no bit
  // from 20 + shift upwards is set.
  logic [5:0] bin;
  logic       bin_ok;

  assign bin = 6'(sum[12:0] >> sum_shift);
  assign bin_ok = (sum[17:14] == 4'b0000) && ((sum[13:6] >> sum_shift) == 8'b0);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      vote_valid <= '0;
    end else if (bin_ok) begin
      vote_valid <= stage_valid_sum_bank;
    end else begin
      vote_valid <= '0;
    end
  end

  always_ff @(posedge gated_clk) begin
    vote_addr <= {sum_word_high, bin[5:1]};
    vote_half <= bin[0];
    vote_weight <= sum_weight;
  end

  // ACTIVITY
  // busy is the OR of the stage valids, registered from their next values so that it leaves the
  // lane from one flop.
  logic busy_next;

  assign busy_next = (bin_ok & stage_valid_sum) | stage_valid_products | stage_valid_theta | (|source_valid)
                   | ((THETA_LANES == 2) & pix_valid);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= busy_next;
    end
  end

  assign lane_active = pix_valid | busy;

endmodule
