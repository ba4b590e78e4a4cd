// Multiply-accumulate pipeline of the orthogonalization unit.
// Every operation is one product added to the 64-bit accumulator, so a sum of
// products is a run of operations from one marked first to one marked last.
// The last one's sum goes through the rounding shift and saturation to a
// register or a memory write. Operands are taken two cycles after issue, when
// the SRAM read data of the issue cycle arrives, and a result is written ten
// cycles after issue.
module emu_ortho_dp (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      test_en,

  input  emu_ortho_pkg::op_t        issue,
  input  logic                      issue_valid,

  input  logic [31:0]               gram_rdata,
  input  logic [63:0]               basis_rdata,
  input  logic [31:0]               pix_rdata,
  input  logic [15:0]               lfsr_value,
  output logic                      lfsr_step,

  input  logic                      seed_load,
  input  logic                      track_reset,
  input  logic [1:0]                track_mode,
  input  logic                      check_clear,

  output logic                      busy,
  output logic                      gram_write_next,
  output logic [5:0]                sum_msb,
  output logic [5:0]                tracked,
  output logic                      check_flag,

  output logic                      wr_gram,
  output logic                      wr_basis,
  output logic                      wr_bank,
  output logic [3:0]                wr_unit,
  output logic [8:0]                wr_addr,
  output logic [31:0]               wr_data
);

  import emu_ortho_pkg::*;

  // issue copies until the read data arrive
  op_t         op_c1;
  op_t         op_c2;
  logic        valid_c1;
  logic        valid_c2;

  // operands
  logic [31:0] operand_a;
  logic [31:0] operand_b;
  logic [31:0] preload;
  logic [31:0] hold;
  logic [31:0] a_reg;
  logic [31:0] b_reg;
  logic [15:0] ext_sample;
  logic [31:0] basis_half;

  // multiplier and accumulator stages
  tag_t        tag_c3;
  tag_t        tag_c4;
  tag_t        tag_c5;
  tag_t        tag_c6;
  tag_t        tag_c7;
  logic        valid_c3;
  logic        valid_c4;
  logic        valid_c5;
  logic        valid_c6;
  logic        valid_c7;
  logic [31:0] pre_c3;
  logic [31:0] pre_c4;
  logic [31:0] pre_c5;
  logic [31:0] pre_c6;
  logic [63:0] product;
  logic [63:0] base;
  logic [63:0] acc;
  logic [5:0]  acc_msb;

  // rounding stages
  post_t       post_c8;
  post_t       post_c9;
  logic        valid_c8;
  logic        valid_c9;
  logic [31:0] result;
  logic        saturated;
  logic [4:0]  result_msb;

  // result registers
  logic [31:0] reg_c;
  logic [31:0] reg_y;
  logic [31:0] reg_m;
  logic [31:0] reg_t;

  // issue to read data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_c1 <= 1'b0;
      valid_c2 <= 1'b0;
    end else begin
      valid_c1 <= issue_valid;
      valid_c2 <= valid_c1;
    end
  end

  always_ff @(posedge clk) begin
    op_c1 <= issue;
    op_c2 <= op_c1;
  end

  // operand selection
  always_comb begin
    if (op_c2.half) begin
      basis_half = basis_rdata[63:32];
    end else begin
      basis_half = basis_rdata[31:0];
    end

    if (!op_c2.pix) begin
      ext_sample = lfsr_value;
    end else if (op_c2.half) begin
      ext_sample = pix_rdata[31:16];
    end else begin
      ext_sample = pix_rdata[15:0];
    end

    case (op_c2.src_a)
      A_GRAM: operand_a = gram_rdata;
      A_HOLD: operand_a = hold;
      A_EXT: operand_a = {{4{ext_sample[15]}}, ext_sample, 12'd0};
      A_C: operand_a = reg_c;
      A_Y: operand_a = reg_y;
      A_M: operand_a = reg_m;
      default: operand_a = {26'd0, op_c2.imm};
    endcase

    case (op_c2.src_b)
      B_GRAM: operand_b = gram_rdata;
      B_BASIS: operand_b = basis_half;
      B_Y: operand_b = reg_y;
      B_T: operand_b = reg_t;
      B_C: operand_b = reg_c;
      default: operand_b = 32'd1 << op_c2.pow;
    endcase

    case (op_c2.pre)
      PRE_GRAM: preload = gram_rdata;
      PRE_THREE: preload = 32'h6000_0000;
      default: preload = 32'd0;
    endcase
  end

  assign lfsr_step = valid_c2 && op_c2.op && (op_c2.src_a == A_EXT) && !op_c2.pix;

  // Wide registers that load only now and then get a clock gate each instead of a hold
  // multiplexer on every bit. The enables are nets of their own because Icarus misreads a
  // struct member in a port expression.
  logic clk_hold;
  logic clk_acc;
  logic clk_c;
  logic clk_y;
  logic clk_m;
  logic clk_t;
  logic hold_en;
  logic c_en;
  logic y_en;
  logic m_en;
  logic t_en;

  assign hold_en = valid_c2 && op_c2.hold;
  assign c_en = valid_c9 && (post_c9.dest_reg == REG_C);
  assign y_en = seed_load || (valid_c9 && (post_c9.dest_reg == REG_Y));
  assign m_en = valid_c9 && (post_c9.dest_reg == REG_M);
  assign t_en = valid_c9 && (post_c9.dest_reg == REG_T);

  emu_clkgate u_gate_hold (
    .clk    (clk),
    .en     (hold_en),
    .test_en(test_en),
    .gclk   (clk_hold)
  );

  always_ff @(posedge clk_hold) begin
    hold <= gram_rdata;
  end

  always_ff @(posedge clk) begin
    a_reg <= operand_a;
    b_reg <= operand_b;
    pre_c3 <= preload;
    pre_c4 <= pre_c3;
    pre_c5 <= pre_c4;
    pre_c6 <= pre_c5;
  end

  // tags down the multiplier
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_c3 <= 1'b0;
      valid_c4 <= 1'b0;
      valid_c5 <= 1'b0;
      valid_c6 <= 1'b0;
      valid_c7 <= 1'b0;
    end else begin
      valid_c3 <= valid_c2 && op_c2.op;
      valid_c4 <= valid_c3;
      valid_c5 <= valid_c4;
      valid_c6 <= valid_c5;
      valid_c7 <= valid_c6;
    end
  end

  always_ff @(posedge clk) begin
    tag_c3.first <= op_c2.first;
    tag_c3.last <= op_c2.last;
    tag_c3.neg <= op_c2.neg;
    tag_c3.shift <= op_c2.shift;
    tag_c3.round <= op_c2.round;
    tag_c3.sat <= op_c2.sat;
    tag_c3.check <= op_c2.check;
    tag_c3.track <= op_c2.track;
    tag_c3.dest_reg <= op_c2.dest_reg;
    tag_c3.dest_mem <= op_c2.dest_mem;
    tag_c3.unit <= op_c2.unit;
    tag_c3.addr <= op_c2.addr;
    tag_c4 <= tag_c3;
    tag_c5 <= tag_c4;
    tag_c6 <= tag_c5;
    tag_c7 <= tag_c6;
  end

  emu_ortho_mul u_mul (
    .clk    (clk),
    .a      (a_reg),
    .b      (b_reg),
    .invert (tag_c3.neg),
    .product(product)
  );

  // accumulate; a subtraction adds the inverted product and a carry of one
  always_comb begin
    if (!tag_c6.first) begin
      base = acc;
    end else begin
      base = {pre_c6[31], pre_c6, 31'd0};
    end
  end

  emu_clkgate u_gate_acc (
    .clk    (clk),
    .en     (valid_c6),
    .test_en(test_en),
    .gclk   (clk_acc)
  );

  always_ff @(posedge clk_acc) begin
    acc <= base + product + 64'(tag_c6.neg);
  end

  // leading position of the sum's magnitude
  assign acc_msb = msb64(acc ^ {64{acc[63]}});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_msb <= '0;
    end else begin
      sum_msb <= acc_msb;
    end
  end

  emu_ortho_post u_post (
    .clk      (clk),
    .value    (acc),
    .shift    (tag_c7.shift),
    .round    (tag_c7.round),
    .sat      (tag_c7.sat),
    .result   (result),
    .saturated(saturated)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_c8 <= 1'b0;
      valid_c9 <= 1'b0;
    end else begin
      valid_c8 <= valid_c7 && tag_c7.last;
      valid_c9 <= valid_c8;
    end
  end

  always_ff @(posedge clk) begin
    post_c8.check <= tag_c7.check;
    post_c8.track <= tag_c7.track;
    post_c8.dest_reg <= tag_c7.dest_reg;
    post_c8.dest_mem <= tag_c7.dest_mem;
    post_c8.unit <= tag_c7.unit;
    post_c8.addr <= tag_c7.addr;
    post_c9 <= post_c8;
  end

  // result registers
  emu_clkgate u_gate_c (
    .clk    (clk),
    .en     (c_en),
    .test_en(test_en),
    .gclk   (clk_c)
  );

  emu_clkgate u_gate_y (
    .clk    (clk),
    .en     (y_en),
    .test_en(test_en),
    .gclk   (clk_y)
  );

  emu_clkgate u_gate_m (
    .clk    (clk),
    .en     (m_en),
    .test_en(test_en),
    .gclk   (clk_m)
  );

  emu_clkgate u_gate_t (
    .clk    (clk),
    .en     (t_en),
    .test_en(test_en),
    .gclk   (clk_t)
  );

  always_ff @(posedge clk_c) begin
    reg_c <= result;
  end

  always_ff @(posedge clk_y) begin
    if (seed_load) begin
      reg_y <= {1'b0, rsqrt_seed(reg_m[30:26]), 23'd0};
    end else begin
      reg_y <= result;
    end
  end

  always_ff @(posedge clk_m) begin
    reg_m <= result;
  end

  always_ff @(posedge clk_t) begin
    reg_t <= result;
  end

  // memory writes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_gram <= 1'b0;
      wr_basis <= 1'b0;
      wr_bank <= 1'b0;
    end else begin
      wr_gram <= valid_c9 && (post_c9.dest_mem == MEM_GRAM);
      wr_basis <= valid_c9 && (post_c9.dest_mem == MEM_BASIS);
      wr_bank <= valid_c9 && (post_c9.dest_mem == MEM_BANK);
    end
  end

  always_ff @(posedge clk) begin
    wr_unit <= post_c9.unit;
    wr_addr <= post_c9.addr;
    wr_data <= result;
  end

  assign gram_write_next = valid_c9 && (post_c9.dest_mem == MEM_GRAM);

  // Magnitude tracker for block scaling. A sum is tracked one cycle after it is final, from
  // its registered leading position, because the 64-bit leading-one count and the compare do
  // not fit in one period. The sequencer reads the tracker only once the pipeline is empty.
  assign result_msb = msb32(result ^ {32{result[31]}});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tracked <= '0;
    end else if (track_reset) begin
      tracked <= (track_mode == TRACK_OUT_MIN) ? 6'd63 : 6'd0;
    end else if ((track_mode == TRACK_SUM_MAX) && valid_c8 && post_c8.track) begin
      if (sum_msb > tracked) begin
        tracked <= sum_msb;
      end
    end else if ((track_mode == TRACK_OUT_MIN) && valid_c9 && post_c9.track) begin
      if (6'(result_msb) < tracked) begin
        tracked <= 6'(result_msb);
      end
    end else if ((track_mode == TRACK_OUT_MAX) && valid_c9 && post_c9.track) begin
      if (6'(result_msb) > tracked) begin
        tracked <= 6'(result_msb);
      end
    end
  end

  // saturation of a checked result
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_flag <= 1'b0;
    end else if (check_clear) begin
      check_flag <= 1'b0;
    end else if (valid_c9 && post_c9.check && saturated) begin
      check_flag <= 1'b1;
    end
  end

  assign busy = valid_c1 || valid_c2 || valid_c3 || valid_c4 || valid_c5 || valid_c6 || valid_c7
                || valid_c8 || valid_c9 || wr_gram || wr_basis || wr_bank;

endmodule
