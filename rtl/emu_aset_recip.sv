// Scalar path of the active-set unit: normalizer, one 16x16 multiplier and the reciprocal
//
// The sequencer steers one normalization, one pair of factors and one product a cycle. A reciprocal is the
// normalized operand, a seed from a 128-entry table good to about 2^-8, and one Newton-Raphson
// iteration y + y (1 - m y) over two products. The same multiplier forms a_p r, s_p r and
// (1^T a - 1) t, whose normalized mantissas are the coefficients of the vector updates. The
// normalizer's result is registered once and reaches its target register in the next cycle.
module emu_aset_recip (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_en,
  input  logic [5:0]         norm_select,
  input  logic [2:0]         norm_target,
  input  logic [2:0]         factor_select,
  input  logic               product_load,
  input  logic               seed_load,
  input  logic               r_load,
  input  logic               t_load,
  input  logic               t_master_load,
  input  logic               t_restore,
  input  logic signed [15:0] diagonal,
  input  logic signed [23:0] a_pivot,
  input  logic signed [23:0] s_pivot,
  input  logic signed [27:0] s_sum,
  input  logic signed [28:0] mu,
  output logic [14:0]        r_mantissa,
  output logic [5:0]         r_exponent,
  output logic signed [15:0] alpha_mantissa,
  output logic [5:0]         alpha_exponent,
  output logic [5:0]         a_exponent,
  output logic signed [15:0] beta_mantissa,
  output logic [5:0]         beta_exponent,
  output logic [5:0]         s_exponent,
  output logic signed [15:0] mu_mantissa,
  output logic [5:0]         mu_exponent,
  output logic signed [15:0] lambda_mantissa,
  output logic [5:0]         lambda_exponent,
  output logic [14:0]        t_mantissa,
  output logic [5:0]         t_exponent
);

  localparam logic [2:0] TO_NONE = 3'd0;
  localparam logic [2:0] TO_OPERAND = 3'd1;
  localparam logic [2:0] TO_A = 3'd2;
  localparam logic [2:0] TO_S = 3'd3;
  localparam logic [2:0] TO_ALPHA = 3'd4;
  localparam logic [2:0] TO_BETA = 3'd5;
  localparam logic [2:0] TO_MU = 3'd6;
  localparam logic [2:0] TO_LAMBDA = 3'd7;

  localparam logic [2:0] MUL_NONE = 3'd0;
  localparam logic [2:0] MUL_SEED = 3'd1;
  localparam logic [2:0] MUL_ERROR = 3'd2;
  localparam logic [2:0] MUL_ALPHA = 3'd3;
  localparam logic [2:0] MUL_BETA = 3'd4;
  localparam logic [2:0] MUL_LAMBDA = 3'd5;

  // seeds round(2^29 / (2^14 + 128 k + 64)), a constant table of 128 15-bit entries
  function automatic logic [1919:0] seed_table();
    int divisor;
    seed_table = '0;
    for (int k = 0; k < 128; k++) begin
      divisor = 16384 + 128 * k + 64;
      seed_table[15 * k +: 15] = 15'((536870912 + divisor / 2) / divisor);
    end
  endfunction

  localparam logic [1919:0] SEEDS = seed_table();

  logic signed [31:0] norm_in;
  logic signed [15:0] norm_mantissa;
  logic [5:0]         norm_exponent;
  logic signed [31:0] product;
  logic signed [15:0] held_mantissa;
  logic [5:0]         held_exponent;
  logic [2:0]         held_target;
  logic signed [15:0] operand_mantissa;
  logic [5:0]         operand_exponent;
  logic               operand_bad;
  logic [14:0]        y;
  logic signed [15:0] a_mantissa;
  logic signed [15:0] s_mantissa;
  logic signed [15:0] stored_alpha_mantissa;
  logic [5:0]         stored_alpha_exponent;
  logic signed [15:0] stored_lambda_mantissa;
  logic [5:0]         stored_lambda_exponent;
  logic [14:0]        t_master_mantissa;
  logic [5:0]         t_master_exponent;

  // normalizer, its input picked by a one-hot select: c_p, a_p, s_p, product, 1^T s, mu
  always_comb begin
    norm_in = 32'd0;
    norm_in = norm_in | ({32{norm_select[0]}} & 32'(diagonal));
    norm_in = norm_in | ({32{norm_select[1]}} & 32'(a_pivot));
    norm_in = norm_in | ({32{norm_select[2]}} & 32'(s_pivot));
    norm_in = norm_in | ({32{norm_select[3]}} & product);
    norm_in = norm_in | ({32{norm_select[4]}} & 32'(s_sum));
    norm_in = norm_in | ({32{norm_select[5]}} & 32'(mu));
  end

  emu_aset_norm u_norm (
    .x       (norm_in),
    .mantissa(norm_mantissa),
    .exponent(norm_exponent)
  );

  // The normalizer, its input multiplexer and the fanout to eight targets do not fit in one
  // period, so its result is held here first.
  always_ff @(posedge clk) begin
    held_mantissa <= norm_mantissa;
    held_exponent <= norm_exponent;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_target <= TO_NONE;
    end else begin
      held_target <= norm_target;
    end
  end

  // every register below loads on its own gated clock, opened by its load control
  logic [7:1] clk_target;

  for (genvar k = 1; k < 8; k++) begin : g_target
    emu_clkgate u_gate (
      .clk    (clk),
      .en     (held_target == 3'(k)),
      .test_en(test_en),
      .gclk   (clk_target[k])
    );
  end

  always_ff @(posedge clk_target[TO_OPERAND]) begin
    operand_mantissa <= held_mantissa;
    operand_exponent <= held_exponent;
  end

  // a reciprocal of zero or of a negative value gives zero
  always_ff @(posedge clk_target[TO_OPERAND] or negedge rst_n) begin
    if (!rst_n) begin
      operand_bad <= 1'b0;
    end else begin
      operand_bad <= held_mantissa[15] | (held_mantissa == 16'sd0);
    end
  end

  always_ff @(posedge clk_target[TO_A]) begin
    a_mantissa <= held_mantissa;
    a_exponent <= held_exponent;
  end

  always_ff @(posedge clk_target[TO_S]) begin
    s_mantissa <= held_mantissa;
    s_exponent <= held_exponent;
  end

  always_ff @(posedge clk_target[TO_ALPHA]) begin
    stored_alpha_mantissa <= held_mantissa;
    stored_alpha_exponent <= held_exponent;
  end

  always_ff @(posedge clk_target[TO_BETA]) begin
    beta_mantissa <= held_mantissa;
    beta_exponent <= held_exponent;
  end

  always_ff @(posedge clk_target[TO_MU]) begin
    mu_mantissa <= held_mantissa;
    mu_exponent <= held_exponent;
  end

  always_ff @(posedge clk_target[TO_LAMBDA]) begin
    stored_lambda_mantissa <= held_mantissa;
    stored_lambda_exponent <= held_exponent;
  end

  // alpha and lambda are used in the cycle after their normalization, so they bypass their
  // registers in that cycle
  assign alpha_mantissa = (held_target == TO_ALPHA) ? held_mantissa : stored_alpha_mantissa;
  assign alpha_exponent = (held_target == TO_ALPHA) ? held_exponent : stored_alpha_exponent;
  assign lambda_mantissa = (held_target == TO_LAMBDA) ? held_mantissa : stored_lambda_mantissa;
  assign lambda_exponent = (held_target == TO_LAMBDA) ? held_exponent : stored_lambda_exponent;

  // multiplier: its factors are registered the cycle before, so the product has a stage to itself
  logic signed [15:0] factor_a;
  logic signed [15:0] factor_b;
  logic [14:0]        seed_value;
  logic [14:0]        clipped;
  logic signed [31:0] residual;

  assign seed_value = SEEDS[15 * operand_mantissa[13:7] +: 15];

  logic clk_factor;
  logic clk_product;

  emu_clkgate u_gate_factor (
    .clk    (clk),
    .en     (factor_select != MUL_NONE),
    .test_en(test_en),
    .gclk   (clk_factor)
  );

  emu_clkgate u_gate_product (
    .clk    (clk),
    .en     (product_load),
    .test_en(test_en),
    .gclk   (clk_product)
  );

  always_ff @(posedge clk_factor) begin
    case (factor_select)
      MUL_SEED: begin
        factor_a <= operand_mantissa;
        factor_b <= $signed({1'b0, seed_value});
      end
      MUL_ERROR: begin
        factor_a <= $signed({1'b0, y});
        factor_b <= residual[15:0];
      end
      MUL_ALPHA: begin
        factor_a <= a_mantissa;
        factor_b <= $signed({1'b0, clipped});
      end
      MUL_BETA: begin
        factor_a <= s_mantissa;
        factor_b <= $signed({1'b0, r_mantissa});
      end
      MUL_LAMBDA: begin
        factor_a <= (held_target == TO_MU) ? held_mantissa : mu_mantissa;
        factor_b <= t_load ? $signed({1'b0, clipped}) : $signed({1'b0, t_mantissa});
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk_product) begin
    product <= factor_a * factor_b;
  end

  // Newton-Raphson: seed, then e = roundshift(2^29 - m y, 9) and y + roundshift(y e, 20)
  logic signed [31:0] correction;
  logic signed [16:0] refined;

  assign residual = (32'sd536870912 - product + 32'sd256) >>> 9;
  assign correction = (product + 32'sd524288) >>> 20;
  assign refined = $signed({2'b00, y}) + correction[16:0];

  always_comb begin
    if (operand_bad) begin
      clipped = 15'd0;
    end else if (refined < 17'sd0) begin
      clipped = 15'd0;
    end else if (refined > 17'sd32767) begin
      clipped = 15'd32767;
    end else begin
      clipped = refined[14:0];
    end
  end

  logic clk_seed;
  logic clk_r;
  logic clk_t;
  logic clk_t_master;

  emu_clkgate u_gate_seed (
    .clk    (clk),
    .en     (seed_load),
    .test_en(test_en),
    .gclk   (clk_seed)
  );

  emu_clkgate u_gate_r (
    .clk    (clk),
    .en     (r_load),
    .test_en(test_en),
    .gclk   (clk_r)
  );

  emu_clkgate u_gate_t (
    .clk    (clk),
    .en     (t_load | t_restore),
    .test_en(test_en),
    .gclk   (clk_t)
  );

  emu_clkgate u_gate_t_master (
    .clk    (clk),
    .en     (t_master_load),
    .test_en(test_en),
    .gclk   (clk_t_master)
  );

  always_ff @(posedge clk_seed) begin
    y <= seed_value;
  end

  always_ff @(posedge clk_r) begin
    r_mantissa <= clipped;
    r_exponent <= operand_bad ? 6'd0 : operand_exponent;
  end

  // t and its master copy
  always_ff @(posedge clk_t) begin
    if (t_load) begin
      t_mantissa <= clipped;
      t_exponent <= operand_bad ? 6'd0 : operand_exponent;
    end else begin
      t_mantissa <= t_master_mantissa;
      t_exponent <= t_master_exponent;
    end
  end

  always_ff @(posedge clk_t_master) begin
    t_master_mantissa <= clipped;
    t_master_exponent <= operand_bad ? 6'd0 : operand_exponent;
  end

endmodule
