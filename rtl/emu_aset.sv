// Active-set unit: sum-to-one, active-set steps and the abundance stream
//
// A start load reads W, the row shifts and W again row by row to form s and t exactly. Each
// pixel's vector is taken from the lanes, sum-to-one runs on eight multiply-accumulate units,
// and while an active abundance is negative a 38-cycle step removes the most negative one by a
// rank-one downdate of W. Where 1^T s is not positive or the exponents show that the correction
// along s could need a negative shift, sum-to-one spreads the correction evenly over the active
// entries instead. The packer rounds the vector, adds 2^15 minus the sum of the active words to
// the largest of them and writes the vector into the output FIFO. After a pixel that took a
// step W is read again and s and t come back from their master copies.
module emu_aset (
  input  logic        clk,
  input  logic        clk_w,
  input  logic        clk_mac,
  input  logic        clk_vec,
  input  logic        rst_n,
  input  logic        test_en,
  input  logic [4:0]  cfg_p,
  input  logic        reload,
  output logic        model_ready,
  output logic        gram_rd_en,
  output logic [8:0]  gram_rd_addr,
  input  logic [31:0] gram_rd_data,
  output logic        shift_we,
  output logic [3:0]  shift_row,
  output logic [4:0]  shift_val,
  input  logic        ab_valid,
  input  logic [3:0]  ab_row,
  input  logic [23:0] ab_data,
  input  logic        ab_last,
  output logic        ab_ready,
  output logic [31:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  input  logic        m_axis_tready,
  output logic        busy
);

  typedef enum logic [3:0] {
    IDLE,
    LOAD_W,
    LOAD_SHIFT,
    LOAD_S,
    LOAD_T,
    READY,
    SUM,
    STEP,
    OUT,
    TALLY
  } state_t;

  localparam logic [2:0] KIND_NONE = 3'd0;
  localparam logic [2:0] KIND_SCALE = 3'd1;
  localparam logic [2:0] KIND_A = 3'd2;
  localparam logic [2:0] KIND_S = 3'd3;
  localparam logic [2:0] KIND_W = 3'd4;

  localparam logic [5:0] NORM_DIAGONAL = 6'b000001;
  localparam logic [5:0] NORM_A = 6'b000010;
  localparam logic [5:0] NORM_S = 6'b000100;
  localparam logic [5:0] NORM_PRODUCT = 6'b001000;
  localparam logic [5:0] NORM_SUM = 6'b010000;
  localparam logic [5:0] NORM_MU = 6'b100000;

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

  localparam logic [8:0] SHIFT_BASE = 9'd400;

  // j(j+1)/2, the start of column j in the Gram memory
  function automatic logic [7:0] column_start(input logic [3:0] j);
    return 8'((int'(j) * (int'(j) + 1)) / 2);
  endfunction

  // 1/k for k active entries, 18 bits each: r = round(2^(14+n) / k) in bits 14:0 and
  // n = ceil(log2 k) above
  function automatic logic [305:0] count_table();
    int exponent;
    count_table = '0;
    for (int k = 1; k <= 16; k++) begin
      exponent = $clog2(k);
      count_table[18 * k +: 18] = {3'(exponent), 15'(((1 << (14 + exponent)) + k / 2) / k)};
    end
  endfunction

  localparam logic [305:0] COUNT_RECIP = count_table();

  // bits that the largest value of a set needs besides its sign, from the OR of the magnitudes
  function automatic logic [5:0] top_bit(input logic [23:0] merged);
    top_bit = 6'd0;
    for (int i = 0; i < 24; i++) begin
      if (merged[i]) begin
        top_bit = 6'(i + 1);
      end
    end
  endfunction

  // shift counts outside 0 to 63 are clamped
  function automatic logic [5:0] clamp_shift(input logic signed [8:0] value);
    if (value < 9'sd0) begin
      return 6'd0;
    end
    if (value > 9'sd63) begin
      return 6'd63;
    end
    return value[5:0];
  endfunction

  // Q1.15 word of an active entry: a rounded to 15 fraction bits and clamped to 0 to 0x7FFF
  function automatic logic [14:0] output_word(input logic [23:0] a);
    logic signed [19:0] rounded;
    rounded = 20'(($signed({a[23], a}) + 25'sd16) >>> 5);
    if (rounded < 20'sd0) begin
      return 15'd0;
    end
    if (rounded > 20'sd32767) begin
      return 15'h7FFF;
    end
    return rounded[14:0];
  endfunction

  state_t state;
  state_t next_state;
  logic        state_enter;
  logic        state_entered;
  logic        accept;
  logic        decide;
  logic        continue_step;
  logic        beat_issue;
  logic        pack_valid;
  logic        pack_last;
  logic [31:0] pack_data;
  logic        fifo_almost_full;
  logic        fifo_empty;
  logic [3:0]  beat;
  logic [23:0] s_load_value;
  logic        s_row_done;
  logic        s_row_ready;
  logic [23:0] s_row_value;
  logic        s_shift;
  logic        clk_master;
  logic [4:0]  s_shifts;
  logic [5:0]  cycle;
  logic [5:0]  cycle_next;
  logic        step_next;
  logic        sum_next;
  logic        starting;
  logic        reload_pending;
  logic        took_step;
  logic        lone;
  logic        rows_open;
  logic [3:0]  p_last;
  logic [15:0] p_mask;
  logic [7:0]  word_total;
  logic [3:0]  beat_last;

  assign p_last = 4'(cfg_p - 5'd1);
  assign word_total = column_start(p_last) + 8'(p_last) + 8'd1;
  assign beat_last = 4'(p_last >> 1);

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      p_mask[i] = (4'(i) <= p_last);
    end
  end

  // vectors
  logic [15:0][23:0] a;
  logic [15:0][23:0] s;
  logic [15:0][23:0] s_master;
  logic [15:0][15:0] c;
  logic [15:0][15:0] v;
  logic [15:0]       active;
  logic [3:0]        pivot;
  logic [23:0]       a_pivot;
  logic [23:0]       s_pivot;
  logic [15:0]       diagonal;
  logic [5:0]        column_bits;
  logic [5:0]        c_bits;
  logic [5:0]        s_block;
  logic signed [28:0] mu;

  // multiply-accumulate units
  logic [7:0]            mac_issue;
  logic [7:0][4:0]       mac_tag;
  logic [7:0][15:0]      mac_data;
  logic [7:0][15:0]      mac_coef;
  logic [5:0]            mac_shift;
  logic [7:0][23:0]      mac_base;
  logic [7:0]            result_valid;
  logic [7:0][4:0]       result_tag;
  logic [7:0][4:0]       shift_tag;
  logic [7:0][23:0]      result_wide;
  logic [7:0][15:0]      result_narrow;
  logic [7:0][15:0]      w_result;
  logic [7:0][15:0]      w_base;

  // W file controls
  logic [7:0]        w_rotate;
  logic              w_sweep;
  logic [7:0]        w_load;
  logic [15:0]       w_word;
  logic              w_write_turning;
  logic              w_write_14;
  logic              w_base_last;
  logic              sweep_turning;
  logic              w_write_15;
  logic              w_write_16;
  logic [15:0][15:0] w_column;
  logic [15:0]       w_diagonal;

  // scalar path controls
  logic [5:0]  norm_select;
  logic [2:0]  norm_target;
  logic [2:0]  factor_select;
  logic        product_load;
  logic        seed_load;
  logic        r_load;
  logic        t_load;
  logic        t_master_load;
  logic        t_restore;
  logic [14:0] r_mantissa;
  logic [5:0]  r_exponent;
  logic [15:0] alpha_mantissa;
  logic [5:0]  alpha_exponent;
  logic [5:0]  a_exponent;
  logic [15:0] beta_mantissa;
  logic [5:0]  beta_exponent;
  logic [5:0]  s_exponent;
  logic [15:0] mu_mantissa;
  logic [5:0]  mu_exponent;
  logic [15:0] lambda_mantissa;
  logic [5:0]  lambda_exponent;
  logic [14:0] t_mantissa;
  logic [5:0]  t_exponent;

  // sums: one tree over the eight results of a or s that the units wrote in the cycle before,
  // in two stages, accumulated over two cycles
  logic [7:0][23:0]   unit_value;
  logic [7:0][23:0]   tree_in;
  logic [1:0][25:0]   tree_half;
  logic signed [26:0] tree_held;
  logic signed [27:0] s_sum;
  logic               clk_tree;

  emu_clkgate u_gate_tree (
    .clk    (clk),
    .en     (result_valid[0] & ((result_tag[0][2:0] == KIND_A) | (result_tag[0][2:0] == KIND_S))),
    .test_en(test_en),
    .gclk   (clk_tree)
  );

  always_ff @(posedge clk_tree) begin
    tree_in <= unit_value;
  end

  always_ff @(posedge clk) begin
    for (int h = 0; h < 2; h++) begin
      tree_half[h] <= 26'($signed(tree_in[4 * h])) + 26'($signed(tree_in[4 * h + 1])) + 26'($signed(tree_in[4 * h + 2])) + 26'($signed(tree_in[4 * h + 3]));
    end
    tree_held <= 27'($signed(tree_half[0])) + 27'($signed(tree_half[1]));
  end

  // 1^T s, from the tree at cycles 19 and 20 or row by row in the start load
  logic s_sum_first;
  logic s_sum_second;
  logic s_sum_clear;
  logic clk_s_sum;

  assign s_sum_first = (state == STEP) & (cycle == 6'd19);
  assign s_sum_second = (state == STEP) & (cycle == 6'd20);
  assign s_sum_clear = (state == LOAD_S) & state_entered;

  emu_clkgate u_gate_s_sum (
    .clk    (clk),
    .en     (s_sum_first | s_sum_second | s_sum_clear | s_row_ready),
    .test_en(test_en),
    .gclk   (clk_s_sum)
  );

  always_ff @(posedge clk_s_sum) begin
    if (s_sum_first) begin
      s_sum <= 28'(tree_held);
    end else if (s_sum_second) begin
      s_sum <= s_sum + 28'(tree_held);
    end else if (s_sum_clear) begin
      s_sum <= 28'sd0;
    end else begin
      s_sum <= s_sum + 28'($signed(s_row_value));
    end
  end

  // pivot select
  logic        scan_high;
  logic        scan_found;
  logic [3:0]  scan_pivot;
  logic [15:0] scan_select;
  logic [23:0] scan_value;
  logic       one_left;

  // the sign scan takes the upper half of a in the cycle after the lower half is final
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_high <= 1'b0;
    end else begin
      scan_high <= (sum_next & (cycle_next == 6'd9)) | (step_next & (cycle_next == 6'd37));
    end
  end

  emu_aset_pivot u_pivot (
    .clk   (clk),
    .rst_n (rst_n),
    .a     (a),
    .active(active),
    .high  (scan_high),
    .found (scan_found),
    .pivot (scan_pivot),
    .select(scan_select),
    .value (scan_value)
  );

  assign one_left = (active != 16'd0) & ((active & (active - 16'd1)) == 16'd0);

  // load pipeline: reads issued at t have their word in gram_word at t+3
  logic [7:0]  read_count;
  logic [3:0]  read_row;
  logic [3:0]  read_column;
  logic        read_done;
  logic [2:0]  tag_valid;
  logic [2:0][3:0] tag_row;
  logic [2:0][3:0] tag_column;
  logic [2:0]  tag_row_end;
  logic [31:0] gram_word;
  logic signed [35:0] s_accumulator;
  logic signed [35:0] s_total;
  logic signed [27:0] s_rounded;
  logic [7:0][4:0] ring_count;
  logic [7:0]  ring_full;
  logic        load_idle;
  logic        issue_read;

  assign s_total = s_accumulator + 36'($signed(gram_word));
  assign s_rounded = 28'(s_total >>> 8);

  always_comb begin
    issue_read = 1'b0;
    gram_rd_addr = 9'(read_count);
    case (state)
      LOAD_W: begin
        issue_read = !read_done;
      end
      LOAD_SHIFT: begin
        issue_read = !read_done;
        gram_rd_addr = SHIFT_BASE + 9'(read_row);
      end
      LOAD_S: begin
        issue_read = !read_done;
        if (read_row <= read_column) begin
          gram_rd_addr = 9'(column_start(read_column)) + 9'(read_row);
        end else begin
          gram_rd_addr = 9'(column_start(read_row)) + 9'(read_column);
        end
      end
      default: begin
      end
    endcase
  end

  assign gram_rd_en = issue_read;
  assign load_idle = (tag_valid == 3'd0) & read_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid <= 3'd0;
      tag_row <= '0;
      tag_column <= '0;
      tag_row_end <= 3'd0;
    end else begin
      tag_valid <= {tag_valid[1:0], issue_read};
      tag_row <= {tag_row[1:0], read_row};
      tag_column <= {tag_column[1:0], read_column};
      tag_row_end <= {tag_row_end[1:0], read_column == p_last};
    end
  end

  // the word register sits right behind the Gram memory wrapper
  logic clk_word;

  emu_clkgate u_gate_word (
    .clk    (clk),
    .en     (tag_valid[1]),
    .test_en(test_en),
    .gclk   (clk_word)
  );

  always_ff @(posedge clk_word) begin
    gram_word <= gram_rd_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shift_we <= 1'b0;
      shift_row <= 4'd0;
      shift_val <= 5'd0;
    end else begin
      shift_we <= (state == LOAD_SHIFT) & tag_valid[1];
      shift_row <= tag_row[1];
      shift_val <= gram_rd_data[4:0];
    end
  end

  // W words go to the ring of their column's unit; units with an empty second column take zeros.
  // The rounding add is one bit wider than the word, so words near full scale saturate
  // instead of wrapping.
  logic signed [32:0] word_sum;
  logic signed [20:0] word_rounded;

  assign word_sum = $signed({gram_word[31], gram_word}) + 33'sd2048;
  assign word_rounded = word_sum[32:12];

  always_comb begin
    if (word_rounded > 21'sd32767) begin
      w_word = 16'h7FFF;
    end else if (word_rounded < -21'sd32768) begin
      w_word = 16'h8000;
    end else begin
      w_word = word_rounded[15:0];
    end
  end

  for (genvar u = 0; u < 8; u++) begin : g_load
    logic [3:0] owner;
    logic       zero_column;
    logic [4:0] first_count;

    assign owner = (tag_column[2] < 4'd8) ? tag_column[2] : 4'(4'd15 - tag_column[2]);
    assign zero_column = (4'(15 - u) > p_last);
    assign first_count = (4'(u) <= p_last) ? 5'(u + 1) : 5'd0;
    assign w_load[u] = (state == LOAD_W) & tag_valid[2] & (owner == 4'(u));
    assign ring_full[u] = (ring_count[u] == 5'd17);

    always_comb begin
      if (state == LOAD_W) begin
        w_rotate[u] = w_load[u] | (zero_column & (ring_count[u] >= first_count) & !ring_full[u]);
      end else begin
        w_rotate[u] = sweep_turning;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        ring_count[u] <= 5'd0;
      end else if (state != LOAD_W) begin
        ring_count[u] <= 5'd0;
      end else if (w_rotate[u]) begin
        ring_count[u] <= ring_count[u] + 5'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      w_sweep <= 1'b0;
      sweep_turning <= 1'b0;
      w_write_turning <= 1'b0;
      w_write_14 <= 1'b0;
      w_write_15 <= 1'b0;
      w_write_16 <= 1'b0;
      w_base_last <= 1'b0;
    end else begin
      w_sweep <= step_next;
      sweep_turning <= step_next & (cycle_next >= 6'd15) & (cycle_next <= 6'd31);
      w_write_turning <= step_next & (cycle_next >= 6'd18) & (cycle_next <= 6'd31);
      w_write_14 <= step_next & (cycle_next == 6'd32);
      w_write_15 <= step_next & (cycle_next == 6'd33);
      w_write_16 <= step_next & (cycle_next == 6'd34);
      w_base_last <= step_next & (cycle_next == 6'd33);
    end
  end

  // read counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_count <= 8'd0;
      read_row <= 4'd0;
      read_column <= 4'd0;
      read_done <= 1'b1;
    end else if (issue_read) begin
      read_count <= read_count + 8'd1;
      case (state)
        LOAD_W: begin
          read_done <= (read_count + 8'd1 == word_total);
          if (read_row == read_column) begin
            read_row <= 4'd0;
            read_column <= read_column + 4'd1;
          end else begin
            read_row <= read_row + 4'd1;
          end
        end
        LOAD_SHIFT: begin
          read_done <= (read_row == p_last);
          read_row <= read_row + 4'd1;
        end
        default: begin
          read_done <= (read_row == p_last) & (read_column == p_last);
          if (read_column == p_last) begin
            read_column <= 4'd0;
            read_row <= read_row + 4'd1;
          end else begin
            read_column <= read_column + 4'd1;
          end
        end
      endcase
    end else if (state_enter) begin
      read_count <= 8'd0;
      read_row <= 4'd0;
      read_column <= 4'd0;
      read_done <= 1'b0;
    end
  end

  // sequencer
  assign decide = ((state == SUM) & (cycle == 6'd11)) | ((state == STEP) & (cycle == 6'd1));
  assign continue_step = scan_found & !one_left;

  always_comb begin
    next_state = state;
    case (state)
      IDLE: begin
        if (reload_pending) begin
          next_state = LOAD_W;
        end
      end
      LOAD_W: begin
        if (load_idle & (ring_full == 8'hFF)) begin
          if (starting) begin
            next_state = LOAD_SHIFT;
          end else begin
            next_state = READY;
          end
        end
      end
      LOAD_SHIFT: begin
        if (load_idle) begin
          next_state = LOAD_S;
        end
      end
      LOAD_S: begin
        if (load_idle & !s_row_ready & (s_shifts == 5'd16)) begin
          next_state = LOAD_T;
        end
      end
      LOAD_T: begin
        if (cycle == 6'd6) begin
          next_state = READY;
        end
      end
      READY: begin
        if (reload_pending & !rows_open) begin
          next_state = LOAD_W;
        end else if (accept & ab_last) begin
          next_state = SUM;
        end
      end
      SUM: begin
        if (decide) begin
          if (continue_step) begin
            next_state = STEP;
          end else begin
            next_state = TALLY;
          end
        end
      end
      STEP: begin
        if (decide & !continue_step) begin
          next_state = TALLY;
        end
      end
      TALLY: begin
        if (cycle == 6'd1) begin
          next_state = OUT;
        end
      end
      default: begin
        if (beat_issue & (beat == beat_last)) begin
          if (took_step) begin
            next_state = LOAD_W;
          end else begin
            next_state = READY;
          end
        end
      end
    endcase
  end

  assign state_enter = (next_state != state) & (next_state != OUT) & (next_state != STEP) & (next_state != TALLY);

  // the schedule's controls are decoded from the next state and cycle into registers

  always_comb begin
    if (next_state != state) begin
      cycle_next = (next_state == STEP) ? 6'd2 : 6'd0;
    end else if ((state == STEP) & (cycle == 6'd38)) begin
      cycle_next = 6'd1;
    end else begin
      cycle_next = cycle + 6'd1;
    end
  end

  assign step_next = (next_state == STEP);
  assign sum_next = (next_state == SUM);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      cycle <= 6'd0;
    end else begin
      state <= next_state;
      cycle <= cycle_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reload_pending <= 1'b0;
      starting <= 1'b0;
      model_ready <= 1'b0;
      took_step <= 1'b0;
      lone <= 1'b0;
      rows_open <= 1'b0;
      active <= 16'd0;
      pivot <= 4'd0;
      beat <= 4'd0;
    end else begin
      if (reload) begin
        reload_pending <= 1'b1;
        model_ready <= 1'b0;
      end else if ((next_state == LOAD_W) & ((state == IDLE) | (state == READY))) begin
        reload_pending <= 1'b0;
        starting <= 1'b1;
      end
      if ((state == LOAD_T) & (cycle == 6'd6)) begin
        model_ready <= 1'b1;
        starting <= 1'b0;
      end

      if (accept) begin
        rows_open <= !ab_last;
        took_step <= 1'b0;
        if (ab_row == 4'd0) begin
          active <= p_mask;
        end
      end

      if (decide) begin
        pivot <= scan_pivot;
        lone <= one_left;
        if (continue_step) begin
          took_step <= 1'b1;
        end
      end
      if ((state == STEP) & (cycle == 6'd14)) begin
        active[pivot] <= 1'b0;
      end

      if (state != OUT) begin
        beat <= 4'd0;
      end else if (beat_issue) begin
        beat <= beat + 4'd1;
      end
    end
  end

  assign ab_ready = (state == READY) & !reload_pending;
  assign accept = ab_valid & ab_ready;

  // mu = 1^T a - 1, summed as the rows come in and again from the tree in a step
  logic mu_first;
  logic mu_second;
  logic clk_mu;

  assign mu_first = (state == STEP) & (cycle == 6'd17);
  assign mu_second = (state == STEP) & (cycle == 6'd18);

  emu_clkgate u_gate_mu (
    .clk    (clk),
    .en     (accept | mu_first | mu_second),
    .test_en(test_en),
    .gclk   (clk_mu)
  );

  always_ff @(posedge clk_mu) begin
    if (accept) begin
      mu <= ((ab_row == 4'd0) ? -29'sd1048576 : mu) + 29'($signed(ab_data));
    end else if (mu_first) begin
      mu <= 29'(tree_held) - 29'sd1048576;
    end else begin
      mu <= mu + 29'(tree_held);
    end
  end

  // pivot operands
  logic [23:0] s_selected;

  always_comb begin
    s_selected = 24'd0;
    for (int i = 0; i < 16; i++) begin
      s_selected = s_selected | (s[i] & {24{scan_select[i]}});
    end
  end

  logic clk_column;

  emu_clkgate u_gate_column (
    .clk    (clk_vec),
    .en     (decide | sweep_turning),
    .test_en(test_en),
    .gclk   (clk_column)
  );

  always_ff @(posedge clk_column) begin
    if (decide) begin
      c <= w_column;
    end else begin
      c <= {c[0], c[15:1]};
    end
  end

  logic clk_pivot;

  emu_clkgate u_gate_pivot (
    .clk    (clk),
    .en     (decide),
    .test_en(test_en),
    .gclk   (clk_pivot)
  );

  always_ff @(posedge clk_pivot) begin
    a_pivot <= scan_value;
    s_pivot <= s_selected;
    diagonal <= w_diagonal;
  end

  always_ff @(posedge clk) begin
    if ((state == STEP) & (cycle == 6'd3)) begin
      column_bits <= c_bits;
    end
  end

  logic [15:0]       c_merged;
  logic [15:0][15:0] c_magnitude;

  for (genvar i = 0; i < 16; i++) begin : g_c_magnitude
    assign c_magnitude[i] = c[i][15] ? ~c[i] : c[i];
  end

  for (genvar b = 0; b < 16; b++) begin : g_c_merged
    logic [15:0] bit_slice;

    for (genvar i = 0; i < 16; i++) begin : g_slice
      assign bit_slice[i] = c_magnitude[i][b];
    end

    assign c_merged[b] = |bit_slice;
  end

  assign c_bits = top_bit(24'(c_merged));

  // top 16 bits of s for the sum-to-one product
  // Only bits 15 to 22 of the magnitudes can set the block shift, so only those are merged.
  logic [7:0]       s_high;
  logic [15:0][7:0] s_magnitude;

  for (genvar i = 0; i < 16; i++) begin : g_s_magnitude
    assign s_magnitude[i] = s[i][22:15] ^ {8{s[i][23]}};
  end

  for (genvar b = 0; b < 8; b++) begin : g_s_high
    logic [15:0] bit_slice;

    for (genvar i = 0; i < 16; i++) begin : g_slice
      assign bit_slice[i] = s_magnitude[i][b];
    end

    assign s_high[b] = |bit_slice;
  end

  always_ff @(posedge clk) begin
    if (((state == SUM) & (cycle == 6'd0)) | ((state == STEP) & (cycle == 6'd28))) begin
      s_block <= top_bit(24'(s_high));
    end
  end

  // scalar path schedule
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      norm_select <= NORM_MU;
      norm_target <= TO_NONE;
      factor_select <= MUL_NONE;
      product_load <= 1'b0;
      seed_load <= 1'b0;
      r_load <= 1'b0;
      t_load <= 1'b0;
      t_master_load <= 1'b0;
    end else begin
      norm_select <= NORM_MU;
      norm_target <= TO_NONE;
      factor_select <= MUL_NONE;
      product_load <= 1'b0;
      seed_load <= 1'b0;
      r_load <= 1'b0;
      t_load <= 1'b0;
      t_master_load <= 1'b0;
      case (next_state)
        LOAD_T: begin
          case (cycle_next)
            6'd0: begin
              norm_select <= NORM_SUM;
              norm_target <= TO_OPERAND;
            end
            6'd2: begin
              seed_load <= 1'b1;
              factor_select <= MUL_SEED;
            end
            6'd3: product_load <= 1'b1;
            6'd4: factor_select <= MUL_ERROR;
            6'd5: product_load <= 1'b1;
            6'd6: begin
              t_load <= 1'b1;
              t_master_load <= 1'b1;
            end
            default: begin
            end
          endcase
        end
        SUM: begin
          case (cycle_next)
            6'd0: norm_target <= TO_MU;
            6'd1: factor_select <= MUL_LAMBDA;
            6'd2: product_load <= 1'b1;
            6'd3: begin
              norm_select <= NORM_PRODUCT;
              norm_target <= TO_LAMBDA;
            end
            default: begin
            end
          endcase
        end
        STEP: begin
          case (cycle_next)
            6'd2: begin
              norm_select <= NORM_DIAGONAL;
              norm_target <= TO_OPERAND;
            end
            6'd3: begin
              norm_select <= NORM_A;
              norm_target <= TO_A;
            end
            6'd4: begin
              seed_load <= 1'b1;
              factor_select <= MUL_SEED;
              norm_select <= NORM_S;
              norm_target <= TO_S;
            end
            6'd5: product_load <= 1'b1;
            6'd6: factor_select <= MUL_ERROR;
            6'd7: product_load <= 1'b1;
            6'd8: begin
              r_load <= 1'b1;
              factor_select <= MUL_ALPHA;
            end
            6'd9: begin
              product_load <= 1'b1;
              factor_select <= MUL_BETA;
            end
            6'd10: begin
              norm_select <= NORM_PRODUCT;
              norm_target <= TO_ALPHA;
              product_load <= 1'b1;
            end
            6'd11: begin
              norm_select <= NORM_PRODUCT;
              norm_target <= TO_BETA;
            end
            6'd21: begin
              norm_select <= NORM_SUM;
              norm_target <= TO_OPERAND;
            end
            6'd22: norm_target <= TO_MU;
            6'd23: begin
              seed_load <= 1'b1;
              factor_select <= MUL_SEED;
            end
            6'd24: product_load <= 1'b1;
            6'd25: factor_select <= MUL_ERROR;
            6'd26: product_load <= 1'b1;
            6'd27: begin
              t_load <= 1'b1;
              factor_select <= MUL_LAMBDA;
            end
            6'd28: product_load <= 1'b1;
            6'd29: begin
              norm_select <= NORM_PRODUCT;
              norm_target <= TO_LAMBDA;
            end
            default: begin
            end
          endcase
        end
        default: begin
        end
      endcase
    end
  end

  assign t_restore = ((state == OUT) & (next_state == LOAD_W)) | ((state == LOAD_S) & (next_state == LOAD_T));

  emu_aset_recip u_recip (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_en        (test_en),
    .norm_select    (norm_select),
    .norm_target    (norm_target),
    .factor_select  (factor_select),
    .product_load   (product_load),
    .seed_load      (seed_load),
    .r_load         (r_load),
    .t_load         (t_load),
    .t_master_load  (t_master_load),
    .t_restore      (t_restore),
    .diagonal       (diagonal),
    .a_pivot        (a_pivot),
    .s_pivot        (s_pivot),
    .s_sum          (s_sum),
    .mu             (mu),
    .r_mantissa     (r_mantissa),
    .r_exponent     (r_exponent),
    .alpha_mantissa (alpha_mantissa),
    .alpha_exponent (alpha_exponent),
    .a_exponent     (a_exponent),
    .beta_mantissa  (beta_mantissa),
    .beta_exponent  (beta_exponent),
    .s_exponent     (s_exponent),
    .mu_mantissa    (mu_mantissa),
    .mu_exponent    (mu_exponent),
    .lambda_mantissa(lambda_mantissa),
    .lambda_exponent(lambda_exponent),
    .t_mantissa     (t_mantissa),
    .t_exponent     (t_exponent)
  );

  // issue to the eight units
  logic [2:0] issue_kind;
  logic       issue_high;
  logic [4:0] sweep_index;

  logic       sum_to_one;
  logic [7:0] first_column;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_kind <= KIND_NONE;
      issue_high <= 1'b0;
      sum_to_one <= 1'b0;
      sweep_index <= 5'd0;
      first_column <= 8'd0;
    end else begin
      issue_kind <= KIND_NONE;
      issue_high <= 1'b0;
      sum_to_one <= sum_next | (step_next & (cycle_next >= 6'd32));
      sweep_index <= 5'(cycle_next - 6'd15);
      for (int u = 0; u < 8; u++) begin
        first_column[u] <= (5'(cycle_next - 6'd15) <= 5'(u));
      end
      if (step_next) begin
        case (cycle_next)
          6'd9, 6'd10: begin
            issue_kind <= KIND_SCALE;
            issue_high <= (cycle_next == 6'd10);
          end
          6'd11, 6'd12: begin
            issue_kind <= KIND_A;
            issue_high <= (cycle_next == 6'd12);
          end
          6'd13, 6'd14: begin
            issue_kind <= KIND_S;
            issue_high <= (cycle_next == 6'd14);
          end
          6'd32, 6'd33: begin
            issue_kind <= KIND_A;
            issue_high <= (cycle_next == 6'd33);
          end
          default: begin
            if ((cycle_next >= 6'd15) & (cycle_next <= 6'd31)) begin
              issue_kind <= KIND_W;
            end
          end
        endcase
      end else if (sum_next & ((cycle_next == 6'd4) | (cycle_next == 6'd5))) begin
        issue_kind <= KIND_A;
        issue_high <= (cycle_next == 6'd5);
      end
    end
  end

  // Euclidean sum-to-one: with D = t_n - b - mu_n the shift along s is at least D + 14. Below
  // D = -14, and for 1^T s <= 0 (t = 0), the correction (1^T a - 1) / k goes to each active
  // entry instead. The inputs settle two cycles before sum-to-one issues, so the choice is
  // registered.
  logic [4:0]        active_count;
  logic [14:0]       count_mantissa;
  logic [2:0]        count_exponent;
  logic signed [7:0] margin;
  logic              euclidean;
  logic [5:0]        euclidean_shift;

  always_comb begin
    active_count = 5'd0;
    for (int i = 0; i < 16; i++) begin
      active_count = active_count + 5'(active[i]);
    end
  end

  assign margin = 8'(t_exponent) - 8'(s_block) - 8'(mu_exponent);

  logic [17:0] count_entry;

  assign count_entry = COUNT_RECIP[18 * active_count +: 18];

  always_ff @(posedge clk) begin
    count_mantissa <= count_entry[14:0];
    count_exponent <= count_entry[17:15];
    euclidean <= (t_mantissa == 15'd0) | (margin < -8'sd14);
    euclidean_shift <= clamp_shift(9'sd29 + 9'(count_exponent) - 9'(mu_exponent));
  end

  // shift counts from the exponents, which are settled before their operations issue
  always_comb begin
    case (issue_kind)
      KIND_SCALE: mac_shift = column_bits;
      KIND_A: begin
        if (sum_to_one & euclidean) begin
          mac_shift = euclidean_shift;
        end else if (sum_to_one) begin
          mac_shift = clamp_shift(9'(t_exponent) + 9'sd44 - 9'(s_block) - 9'(lambda_exponent) - 9'(mu_exponent));
        end else begin
          mac_shift = clamp_shift(9'(r_exponent) + 9'sd44 - 9'(alpha_exponent) - 9'(a_exponent));
        end
      end
      KIND_S: mac_shift = clamp_shift(9'(r_exponent) + 9'sd44 - 9'(beta_exponent) - 9'(s_exponent));
      KIND_W: mac_shift = clamp_shift(9'sd14 + 9'(r_exponent) - 9'(column_bits));
      default: mac_shift = 6'd0;
    endcase
  end

  // operand clock and shift count, shared by the eight units
  logic       clk_operand;
  logic [5:0] operand_shift;
  logic [5:0] product_shift;

  emu_clkgate u_gate_operand (
    .clk    (clk_mac),
    .en     (issue_kind != KIND_NONE),
    .test_en(test_en),
    .gclk   (clk_operand)
  );

  always_ff @(posedge clk_operand) begin
    operand_shift <= mac_shift;
  end

  always_ff @(posedge clk) begin
    product_shift <= operand_shift;
  end

  // the coefficient that every unit shares, all but the W update
  logic [15:0] coef_common;

  always_comb begin
    case (issue_kind)
      KIND_SCALE: coef_common = 16'(-$signed({1'b0, r_mantissa}));
      KIND_S: coef_common = beta_mantissa;
      default: begin
        if (sum_to_one & euclidean) begin
          coef_common = mu_mantissa;
        end else if (sum_to_one) begin
          coef_common = lambda_mantissa;
        end else begin
          coef_common = alpha_mantissa;
        end
      end
    endcase
  end

  for (genvar u = 0; u < 8; u++) begin : g_mac
    localparam int HIGH = 15 - u;
    logic [3:0]  element;
    logic [3:0]  w_row;
    logic [3:0]  w_column_index;
    logic        zero;
    logic [23:0] s_top;

    assign element = issue_high ? 4'(HIGH) : 4'(u);
    assign w_row = first_column[u] ? 4'(sweep_index) : 4'(sweep_index - 5'(u) - 5'd1);
    assign w_column_index = first_column[u] ? 4'(u) : 4'(HIGH);
    assign s_top = 24'($signed(issue_high ? s[HIGH] : s[u]) >>> s_block[3:0]);

    always_comb begin
      if ((issue_kind == KIND_W) & first_column[u]) begin
        mac_data[u] = c[0];
      end else if ((issue_kind == KIND_A) & sum_to_one & euclidean) begin
        mac_data[u] = active[element] ? 16'(count_mantissa) : 16'd0;
      end else if ((issue_kind == KIND_A) & sum_to_one) begin
        mac_data[u] = s_top[15:0];
      end else if (issue_high | (issue_kind == KIND_W)) begin
        mac_data[u] = c[HIGH];
      end else begin
        mac_data[u] = c[u];
      end
    end

    always_comb begin
      if (issue_kind == KIND_W) begin
        mac_coef[u] = first_column[u] ? v[u] : v[HIGH];
      end else begin
        mac_coef[u] = coef_common;
      end
    end

    always_comb begin
      case (issue_kind)
        KIND_A: zero = !sum_to_one & (element == pivot);
        KIND_S: zero = (element == pivot);
        KIND_W: zero = (w_row == pivot) | (w_column_index == pivot);
        default: zero = 1'b0;
      endcase
    end

    assign mac_issue[u] = (issue_kind != KIND_NONE);
    assign mac_tag[u] = {zero, issue_high, issue_kind};

    always_comb begin
      case (shift_tag[u][2:0])
        KIND_A: mac_base[u] = shift_tag[u][3] ? a[HIGH] : a[u];
        KIND_S: mac_base[u] = shift_tag[u][3] ? s[HIGH] : s[u];
        KIND_W: mac_base[u] = 24'($signed(w_base[u]));
        default: mac_base[u] = 24'd0;
      endcase
    end

    assign w_result[u] = result_tag[u][4] ? 16'd0 : result_narrow[u];
    assign unit_value[u] = result_tag[u][4] ? 24'd0 : result_wide[u];

    emu_aset_mac u_mac (
      .clk          (clk_mac),
      .clk_operand  (clk_operand),
      .rst_n        (rst_n),
      .issue        (mac_issue[u]),
      .issue_tag    (mac_tag[u]),
      .data         (mac_data[u]),
      .coef         (mac_coef[u]),
      .product_shift(product_shift),
      .base         (mac_base[u]),
      .shift_tag    (shift_tag[u]),
      .result_valid (result_valid[u]),
      .result_tag   (result_tag[u]),
      .result_wide  (result_wide[u]),
      .result_narrow(result_narrow[u])
    );
  end

  // element registers: rows, results, loads
  // Every unit issues the same kind of operation in the same cycle, so unit 0's tag tells which
  // half of s and v is written, and each half of s and v gets one clock gate.
  logic [1:0] s_write;
  logic [1:0] v_write;
  logic [1:0] a_result;
  logic [1:0] clk_s;
  logic [1:0] clk_v;

  for (genvar h = 0; h < 2; h++) begin : g_half
    logic written;

    assign written = result_valid[0] & (result_tag[0][3] == 1'(h));
    assign s_write[h] = t_restore | (written & (result_tag[0][2:0] == KIND_S));
    assign v_write[h] = written & (result_tag[0][2:0] == KIND_SCALE);
    assign a_result[h] = written & (result_tag[0][2:0] == KIND_A);

    emu_clkgate u_gate_s (
      .clk    (clk_vec),
      .en     (s_write[h]),
      .test_en(test_en),
      .gclk   (clk_s[h])
    );

    emu_clkgate u_gate_v (
      .clk    (clk_vec),
      .en     (v_write[h]),
      .test_en(test_en),
      .gclk   (clk_v[h])
    );
  end

  for (genvar i = 0; i < 16; i++) begin : g_element
    localparam int UNIT = (i < 8) ? i : 15 - i;
    localparam int HALF = (i < 8) ? 0 : 1;
    logic        row_write;
    logic        clk_a;
    assign row_write = accept & ((ab_row == 4'(i)) | (ab_row == 4'd0));

    // a row from the lanes clears the entries above it, so a smaller P leaves no old values
    emu_clkgate u_gate_a (
      .clk    (clk_vec),
      .en     (row_write | a_result[HALF]),
      .test_en(test_en),
      .gclk   (clk_a)
    );

    always_ff @(posedge clk_a) begin
      if (accept) begin
        a[i] <= (ab_row == 4'(i)) ? ab_data : 24'd0;
      end else begin
        a[i] <= unit_value[UNIT];
      end
    end

    always_ff @(posedge clk_s[HALF]) begin
      if (t_restore) begin
        s[i] <= s_master[i];
      end else begin
        s[i] <= unit_value[UNIT];
      end
    end

    always_ff @(posedge clk_v[HALF]) begin
      v[i] <= result_narrow[UNIT];
    end
  end

  // exact row sums of the 32-bit W, then s = roundshift(sum, 8), shifted into the master copy
  // in row order and followed by zeros up to 16 entries
  assign s_row_done = (state == LOAD_S) & tag_valid[2] & tag_row_end[2];
  assign s_shift = s_row_ready | ((state == LOAD_S) & load_idle & (s_shifts != 5'd16));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_row_ready <= 1'b0;
    end else begin
      s_row_ready <= s_row_done;
    end
  end

  logic clk_row;

  emu_clkgate u_gate_row (
    .clk    (clk),
    .en     (s_row_done),
    .test_en(test_en),
    .gclk   (clk_row)
  );

  always_ff @(posedge clk_row) begin
    s_row_value <= s_load_value;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_shifts <= 5'd0;
    end else if (state != LOAD_S) begin
      s_shifts <= 5'd0;
    end else if (s_shift) begin
      s_shifts <= s_shifts + 5'd1;
    end
  end

  emu_clkgate u_gate_master (
    .clk    (clk_vec),
    .en     (s_shift),
    .test_en(test_en),
    .gclk   (clk_master)
  );

  always_ff @(posedge clk_master) begin
    for (int i = 0; i < 15; i++) begin
      s_master[i] <= s_master[i + 1];
    end
    s_master[15] <= s_row_ready ? s_row_value : 24'd0;
  end

  always_comb begin
    if (s_rounded > 28'sd8388607) begin
      s_load_value = 24'h7FFFFF;
    end else if (s_rounded < -28'sd8388608) begin
      s_load_value = 24'h800000;
    end else begin
      s_load_value = s_rounded[23:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_entered <= 1'b0;
    end else begin
      state_entered <= (next_state != state);
    end
  end

  // Each row sum starts at 128, the rounding constant of roundshift(sum, 8), so the sum and its
  // rounding share one adder.
  logic clk_accumulator;

  emu_clkgate u_gate_accumulator (
    .clk    (clk),
    .en     (s_sum_clear | ((state == LOAD_S) & tag_valid[2])),
    .test_en(test_en),
    .gclk   (clk_accumulator)
  );

  always_ff @(posedge clk_accumulator) begin
    if (s_sum_clear) begin
      s_accumulator <= 36'sd128;
    end else begin
      s_accumulator <= tag_row_end[2] ? 36'sd128 : s_total;
    end
  end

  emu_aset_wfile u_wfile (
    .clk_w        (clk_w),
    .test_en      (test_en),
    .rotate       (w_rotate),
    .sweep        (w_sweep),
    .load_word    (w_load),
    .word         (w_word),
    .write_turning(w_write_turning),
    .write_14     (w_write_14),
    .write_15     (w_write_15),
    .write_16     (w_write_16),
    .base_last    (w_base_last),
    .result       (w_result),
    .select       (scan_select),
    .base         (w_base),
    .column       (w_column),
    .diagonal     (w_diagonal)
  );

  // Output sum: in the first TALLY cycle the words of the active entries are summed in pairs
  // and the larger of each pair (the lower index on a tie) is registered, and the second
  // cycle finishes both from there. The packer gives the largest 2^15 minus the sum. Both
  // cycles load both stages, so the second stage holds the result of a stable a when OUT
  // begins.
  logic [15:0][14:0] word;
  logic [15:0][15:0] key;
  logic [7:0]        upper_2;
  logic [7:0][15:0]  key_2;
  logic [7:0][15:0]  total_2;
  logic [7:0][15:0]  pair_key;
  logic [7:0]        pair_upper;
  logic [7:0][15:0]  pair_total;
  logic [7:0][3:0]   index_2;
  logic [3:0][15:0]  key_4;
  logic [3:0][3:0]   index_4;
  logic [1:0][15:0]  key_8;
  logic [1:0][3:0]   index_8;
  logic [18:0]       tally_total;
  logic [14:0]       tally_largest;
  logic [3:0]        tally_index;
  logic signed [20:0] filled;
  logic [14:0]       fill;
  logic              clk_tally;

  // first cycle
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      word[i] = active[i] ? output_word(a[i]) : 15'd0;
      key[i] = {active[i], word[i]};
    end
    for (int i = 0; i < 8; i++) begin
      upper_2[i] = key[2 * i + 1] > key[2 * i];
      key_2[i] = upper_2[i] ? key[2 * i + 1] : key[2 * i];
      total_2[i] = 16'(word[2 * i]) + 16'(word[2 * i + 1]);
    end
  end

  // second cycle, groups of four and eight
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      index_2[i] = {3'(i), pair_upper[i]};
    end
    for (int i = 0; i < 4; i++) begin
      index_4[i] = (pair_key[2 * i + 1] > pair_key[2 * i]) ? index_2[2 * i + 1] : index_2[2 * i];
      key_4[i] = (pair_key[2 * i + 1] > pair_key[2 * i]) ? pair_key[2 * i + 1] : pair_key[2 * i];
    end
    for (int i = 0; i < 2; i++) begin
      index_8[i] = (key_4[2 * i + 1] > key_4[2 * i]) ? index_4[2 * i + 1] : index_4[2 * i];
      key_8[i] = (key_4[2 * i + 1] > key_4[2 * i]) ? key_4[2 * i + 1] : key_4[2 * i];
    end
  end

  emu_clkgate u_gate_tally (
    .clk    (clk),
    .en     (state == TALLY),
    .test_en(test_en),
    .gclk   (clk_tally)
  );

  always_ff @(posedge clk_tally) begin
    pair_key <= key_2;
    pair_upper <= upper_2;
    pair_total <= total_2;
    tally_total <= ((19'(pair_total[0]) + 19'(pair_total[1])) + (19'(pair_total[2]) + 19'(pair_total[3])))
                 + ((19'(pair_total[4]) + 19'(pair_total[5])) + (19'(pair_total[6]) + 19'(pair_total[7])));
    if (key_8[1] > key_8[0]) begin
      tally_index <= index_8[1];
      tally_largest <= key_8[1][14:0];
    end else begin
      tally_index <= index_8[0];
      tally_largest <= key_8[0][14:0];
    end
  end

  assign filled = 21'(tally_largest) + 21'sd32768 - 21'(tally_total);
  assign fill = (filled < 21'sd0) ? 15'd0 : (filled > 21'sd32767) ? 15'h7FFF : filled[14:0];

  // packer and output FIFO
  logic [4:0]  low_index;
  logic [4:0]  high_index;
  logic [31:0] beat_data;

  function automatic logic [15:0] beat_word(input logic [3:0] index, input logic [15:0] keep,
                                            input logic lone, input logic [3:0] largest,
                                            input logic [14:0] fill, input logic [15:0][14:0] word);
    if (!keep[index]) begin
      return 16'd0;
    end
    if (lone) begin
      return 16'h7FFF;
    end
    if (index == largest) begin
      return {1'b0, fill};
    end
    return {1'b0, word[index]};
  endfunction

  assign low_index = {beat, 1'b0};
  assign high_index = {beat, 1'b1};
  assign beat_data[15:0] = beat_word(low_index[3:0], active, lone, tally_index, fill, word);
  assign beat_data[31:16] = beat_word(high_index[3:0], active, lone, tally_index, fill, word);
  assign beat_issue = (state == OUT) & !fifo_almost_full;

  // one register between the packer and the FIFO; the FIFO keeps a place for it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pack_valid <= 1'b0;
      pack_last <= 1'b0;
      pack_data <= 32'd0;
    end else begin
      pack_valid <= beat_issue;
      pack_last <= (beat == beat_last);
      pack_data <= beat_data;
    end
  end

  emu_aset_fifo u_fifo (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_en      (test_en),
    .push         (pack_valid),
    .push_data    (pack_data),
    .push_last    (pack_last),
    .almost_full  (fifo_almost_full),
    .empty        (fifo_empty),
    .m_axis_tdata (m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast (m_axis_tlast),
    .m_axis_tready(m_axis_tready)
  );

  // a removed index is never picked again
  always_ff @(posedge clk) begin
    if (decide & continue_step) begin
      assert (active[scan_pivot]);
    end
  end

  assign busy = pack_valid | reload_pending | rows_open | !fifo_empty | ((state != IDLE) & (state != READY));

endmodule
