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

  // VOTE SOURCE
  // With two lanes the second vote of a pixel is taken one cycle later from a held copy, together with
  // the configuration fields selected for it, because the vote copy may change at the next frame start.
  logic                      source_valid;
  logic [BANKS_PER_LANE-1:0] source_select;
  logic [1:0]                source_bank;
  logic signed [11:0]        source_x;
  logic signed [11:0]        source_y;
  logic [5:0]                source_angle;
  logic [3:0]                source_weight;
  logic                      source_band;
  logic [5:0]                source_base;
  logic signed [9:0]         source_offset;
  logic [2:0]                source_shift;

  logic                      second_pending;
  logic [5:0]                pix_base;
  logic signed [9:0]         pix_offset;

  assign pix_base = pix_band ? cfg.base_right : cfg.base_left;
  assign pix_offset = pix_band ? cfg.off_right : cfg.off_left;

  if (THETA_LANES == 4) begin : g_single
    assign source_valid = pix_valid;
    assign source_select = 1'b1;
    assign source_bank = 2'(LANE);
    assign source_x = pix_x;
    assign source_y = pix_y;
    assign source_angle = pix_angle;
    assign source_weight = pix_weight;
    assign source_band = pix_band;
    assign source_base = pix_base;
    assign source_offset = pix_offset;
    assign source_shift = cfg.rho_shift;
    assign second_pending = 1'b0;
  end else begin : g_alternate
    logic signed [11:0] held_x;
    logic signed [11:0] held_y;
    logic [5:0]         held_angle;
    logic [3:0]         held_weight;
    logic               held_band;
    logic [5:0]         held_base;
    logic signed [9:0]  held_offset;
    logic [2:0]         held_shift;

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        second_pending <= 1'b0;
      end else begin
        second_pending <= pix_valid;
      end
    end

    always_ff @(posedge gated_clk) begin
      if (pix_valid) begin
        held_x <= pix_x;
        held_y <= pix_y;
        held_angle <= pix_angle;
        held_weight <= pix_weight;
        held_band <= pix_band;
        held_base <= pix_base;
        held_offset <= pix_offset;
        held_shift <= cfg.rho_shift;
      end
    end

    assign source_valid = pix_valid | second_pending;
    assign source_select = {second_pending, ~second_pending};
    assign source_bank = second_pending ? 2'(LANE + 2) : 2'(LANE);
    assign source_x = second_pending ? held_x : pix_x;
    assign source_y = second_pending ? held_y : pix_y;
    assign source_angle = second_pending ? held_angle : pix_angle;
    assign source_weight = second_pending ? held_weight : pix_weight;
    assign source_band = second_pending ? held_band : pix_band;
    assign source_base = second_pending ? held_base : pix_base;
    assign source_offset = second_pending ? held_offset : pix_offset;
    assign source_shift = second_pending ? held_shift : cfg.rho_shift;

    always_ff @(posedge clk) begin
      assert (!(pix_valid && second_pending));
    end
  end

  // THETA CODE AND TABLE
  // The code k of this bank is the one of g-1 .. g+2 with k mod 4 equal to the bank, so its two low
  // bits are the bank number and only the upper four bits are computed.
  logic signed [6:0] angle_before;
  logic signed [5:0] code_upper;
  logic [5:0]        code;
  logic              code_ok;
  logic [6:0]        index;
  logic              index_ok;

  assign angle_before = signed'({1'b0, source_angle}) - 7'sd1;
  assign code_upper = 6'(angle_before >>> 2) + 6'(angle_before[1:0] > source_bank);
  assign code = {code_upper[3:0], source_bank};
  assign code_ok = (code_upper[5:4] == 2'b00);
  assign index = {1'b0, code} - {1'b0, source_base};
  assign index_ok = (index[6:4] == 3'b000);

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
    end else if (source_valid && code_ok && index_ok) begin
      stage_valid_theta_bank <= source_select;
    end else begin
      stage_valid_theta_bank <= '0;
    end
  end

  assign stage_valid_theta = |stage_valid_theta_bank;

  always_ff @(posedge gated_clk) begin
    theta_x <= source_x;
    theta_y <= source_y;
    theta_cos <= ipm_pkg::cos_q14(code);
    theta_sin <= 15'(ipm_pkg::sin_q14(code));
    theta_negative_offset <= -11'(source_offset);
    theta_shift <= source_shift;
    theta_word_high <= {source_band, index[3:2]};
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
    products_word_high <= theta_word_high;
    products_weight <= theta_weight;
  end

  // SUM
  // The rounding half and the rho offset enter as one bias, (1 - 2 off) << (13 + shift), so that
  // bin = (x C + y S + bias) >>> (14 + shift) exactly. The five terms are reduced in carry-save form,
  // the shifted bias last, so that only one carry-propagate adder remains.
  function automatic logic [63:0] carry_save(input logic [31:0] a, input logic [31:0] b, input logic [31:0] c);
    logic [31:0] sum_bits;
    logic [31:0] carry_bits;
    sum_bits = a ^ b ^ c;
    carry_bits = (a & b) | (a & c) | (b & c);
    return {carry_bits[30:0], 1'b0, sum_bits};
  endfunction

  logic signed [31:0] bias;
  logic [63:0]        reduce_first;
  logic [63:0]        reduce_second;
  logic [63:0]        reduce_third;
  logic [31:0]        total;

  assign bias = 32'(signed'({products_negative_offset, 1'b1})) <<< (5'd13 + 5'(products_shift));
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
  assign busy = (|vote_valid) | stage_valid_sum | stage_valid_products | stage_valid_theta | second_pending;
  assign lane_active = pix_valid | busy;

endmodule
