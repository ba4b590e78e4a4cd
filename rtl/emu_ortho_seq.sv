// Sequencer of the orthogonalization unit.
// Each command is a series of passes, and each pass issues one operation a
// cycle to the multiply-accumulate pipeline together with the SRAM reads that
// feed it. A pass that needs a result of the one before waits until the
// pipeline is empty, and the shifts of the next pass are worked out from the
// tracked magnitudes at that point. The Gram memory has one port, so an
// operation that reads it is held back in any cycle where a result is written.
module emu_ortho_seq #(
  parameter int LANES = 8
) (
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic [4:0]                cfg_p,
  input  logic                      cmd_valid,
  input  logic [1:0]                cmd,
  input  logic [3:0]                cmd_k,
  input  logic [1:0]                cand_slot,
  output logic                      done,
  output logic                      rank_err,
  output logic                      active,

  output emu_ortho_pkg::op_t        issue,
  output logic                      issue_valid,
  output logic                      gram_rd_en,
  output logic [8:0]                gram_rd_addr,
  output logic                      basis_rd_en,
  output logic                      basis_rd_sel,
  output logic [8:0]                basis_rd_addr,
  output logic                      pix_rd_en,
  output logic [7:0]                pix_rd_addr,
  output logic                      endm_we,
  output logic                      endm_sel,
  output logic [8:0]                endm_addr,

  output logic                      seed_load,
  output logic                      track_reset,
  output logic [1:0]                track_mode,
  output logic                      check_clear,

  input  logic                      dp_busy,
  input  logic                      gram_write_next,
  input  logic [5:0]                sum_msb,
  input  logic [5:0]                tracked,
  input  logic                      check_flag
);

  import emu_ortho_pkg::*;

  typedef enum logic [4:0] {
    S_IDLE,
    S_WAIT,
    S_INIT,
    S_COPY,
    S_DOT,
    S_RUPD,
    S_UPD,
    S_BANK,
    S_SCALE,
    S_NORM,
    S_RANK,
    S_RSN,
    S_RSEED,
    S_RSU,
    S_RSW,
    S_RSY,
    S_QW,
    S_RDIAG,
    S_MIN,
    S_DSQ,
    S_XKK,
    S_BSUM,
    S_BNORM,
    S_BX,
    S_ROW1,
    S_RSH,
    S_ROW2,
    S_WD,
    S_WALL,
    S_DONE
  } state_t;

  state_t      state;
  state_t      resume;
  state_t      rsqrt_return;

  logic        is_qr;
  logic [3:0]  k;
  logic        sweep;
  logic [6:0]  idx;
  logic [3:0]  jj;
  logic [3:0]  kk;
  logic [3:0]  ii;
  logic [3:0]  rr;
  logic [3:0]  col;
  logic        pair;
  logic [1:0]  iteration;
  logic        rank_flag;

  // shifts worked out between passes
  logic [4:0]  scale;
  logic [4:0]  half_exp;
  logic [5:0]  g;
  logic [5:0]  norm_shift;
  logic [4:0]  row_shift;
  logic [5:0]  out_shift;
  logic [4:0]  w_shift;

  logic [3:0]  p_last;
  logic [8:0]  scratch_addr;
  logic [8:0]  r_kk_addr;
  logic [7:0]  tri_k;
  logic [7:0]  tri_kk;
  logic [7:0]  tri_col;
  logic [7:0]  tri_jj;
  logic [3:0]  row_bank;
  logic        row_upper;

  // next operation
  op_t         op;
  logic        want;
  logic        reads_gram;
  logic [8:0]  gram_addr;
  logic        reads_basis;
  logic        basis_sel;
  logic [8:0]  basis_addr;
  logic        reads_pix;
  logic        writes_endm;
  logic        fire;
  logic        pass_end;
  logic        drained;
  logic signed [7:0] row_shift_raw;

  assign p_last = 4'(cfg_p - 5'd1);
  assign scratch_addr = SCRATCH_BASE + 9'(idx);
  assign tri_k = tri_base(k);
  assign tri_kk = tri_base(kk);
  assign tri_col = tri_base(col);
  assign tri_jj = tri_base(jj);

  // Pseudo-inverse row r goes to bank r mod LANES at word 128 * (r / LANES).
  // With 8 to 10 lanes and r below 16 the quotient is 0 or 1, so one compare
  // and one subtraction of a constant give both.
  assign row_upper = (rr >= 4'(LANES));
  assign row_bank = row_upper ? rr - 4'(LANES) : rr;

  assign r_kk_addr = R_BASE + 9'(tri_kk) + 9'(kk);
  assign drained = !dp_busy && !issue_valid;
  assign active = (state != S_IDLE);

  // operation of the current state
  always_comb begin
    op = '0;
    op.round = 1'b1;
    op.sat = SAT_32;
    op.first = 1'b1;
    op.last = 1'b1;
    op.src_b = B_POW;
    want = 1'b0;
    reads_gram = 1'b0;
    gram_addr = scratch_addr;
    reads_basis = 1'b0;
    basis_sel = kk[3];
    basis_addr = {kk[2:0], idx[6:1]};
    reads_pix = 1'b0;
    writes_endm = 1'b0;
    pass_end = 1'b0;

    case (state)
      // direction entries from the LFSR
      S_INIT: begin
        want = 1'b1;
        op.op = 1'b1;
        op.src_a = A_EXT;
        op.shift = 6'd0;
        op.track = 1'b1;
        op.dest_mem = MEM_GRAM;
        op.addr = scratch_addr;
        pass_end = (idx == 7'd127);
      end

      // endmember from the candidate slot, two bands a word
      S_COPY: begin
        want = 1'b1;
        reads_pix = 1'b1;
        writes_endm = !idx[0];
        op.op = 1'b1;
        op.src_a = A_EXT;
        op.pix = 1'b1;
        op.half = idx[0];
        op.shift = 6'd0;
        op.track = 1'b1;
        op.dest_mem = MEM_GRAM;
        op.addr = scratch_addr;
        pass_end = (idx == 7'd127);
      end

      // c_j = q_j . v
      S_DOT: begin
        want = 1'b1;
        reads_gram = 1'b1;
        reads_basis = 1'b1;
        basis_sel = jj[3];
        basis_addr = {jj[2:0], idx[6:1]};
        op.op = 1'b1;
        op.src_a = A_GRAM;
        op.src_b = B_BASIS;
        op.half = idx[0];
        op.first = (idx == 7'd0);
        op.last = (idx == 7'd127);
        op.shift = 6'd31;
        op.dest_reg = REG_C;
        op.dest_mem = (is_qr && !sweep) ? MEM_GRAM : MEM_NONE;
        op.addr = R_BASE + 9'(tri_k) + 9'(jj);
        pass_end = (idx == 7'd127);
      end

      // r_jk = r_jk + c_j / 2^s in the second sweep
      S_RUPD: begin
        want = 1'b1;
        reads_gram = !pair;
        gram_addr = R_BASE + 9'(tri_k) + 9'(jj);
        op.op = 1'b1;
        op.src_a = pair ? A_C : A_GRAM;
        op.pow = pair ? 5'd0 : scale;
        op.first = !pair;
        op.last = pair;
        op.shift = 6'(scale);
        op.dest_mem = MEM_GRAM;
        op.addr = R_BASE + 9'(tri_k) + 9'(jj);
        pass_end = pair;
      end

      // v_i = v_i - c_j q_ji
      S_UPD: begin
        want = 1'b1;
        reads_gram = 1'b1;
        reads_basis = 1'b1;
        basis_sel = jj[3];
        basis_addr = {jj[2:0], idx[6:1]};
        op.op = 1'b1;
        op.src_a = A_C;
        op.src_b = B_BASIS;
        op.half = idx[0];
        op.pre = PRE_GRAM;
        op.neg = 1'b1;
        op.shift = 6'd31;
        op.track = 1'b1;
        op.dest_mem = MEM_GRAM;
        op.addr = scratch_addr;
        pass_end = (idx == 7'd127);
      end

      // direction to 16 bits, even bands to bank 0 and odd bands to bank 1
      S_BANK: begin
        want = 1'b1;
        reads_gram = 1'b1;
        op.op = 1'b1;
        op.src_a = A_GRAM;
        op.shift = out_shift;
        op.sat = SAT_16;
        op.dest_mem = MEM_BANK;
        op.unit = {3'd0, idx[0]};
        op.addr = {3'd0, idx[6:1]};
        pass_end = (idx == 7'd127);
      end

      // residual scaled up before the second sweep
      S_SCALE: begin
        want = 1'b1;
        reads_gram = 1'b1;
        op.op = 1'b1;
        op.src_a = A_GRAM;
        op.pow = scale;
        op.shift = 6'd0;
        op.dest_mem = MEM_GRAM;
        op.addr = scratch_addr;
        pass_end = (idx == 7'd127);
      end

      // S = v . v
      S_NORM: begin
        want = 1'b1;
        reads_gram = 1'b1;
        op.op = 1'b1;
        op.src_a = A_GRAM;
        op.src_b = B_GRAM;
        op.first = (idx == 7'd0);
        op.last = (idx == 7'd127);
        pass_end = (idx == 7'd127);
      end

      // mantissa of the sum in the accumulator
      S_RSN: begin
        want = 1'b1;
        op.op = 1'b1;
        op.src_a = A_IMM;
        op.first = 1'b0;
        op.shift = 6'({half_exp, 1'b0} - 6'd29);
        op.dest_reg = REG_M;
        pass_end = 1'b1;
      end

      // u = y^2
      S_RSU: begin
        want = 1'b1;
        op.op = 1'b1;
        op.src_a = A_Y;
        op.src_b = B_Y;
        op.shift = 6'd31;
        op.dest_reg = REG_T;
        pass_end = 1'b1;
      end

      // w = 3 - m u
      S_RSW: begin
        want = 1'b1;
        op.op = 1'b1;
        op.src_a = A_M;
        op.src_b = B_T;
        op.pre = PRE_THREE;
        op.neg = 1'b1;
        op.shift = 6'd31;
        op.dest_reg = REG_T;
        pass_end = 1'b1;
      end

      // y = y w / 2
      S_RSY: begin
        want = 1'b1;
        op.op = 1'b1;
        op.src_a = A_Y;
        op.src_b = B_T;
        op.shift = 6'd30;
        op.dest_reg = REG_Y;
        pass_end = 1'b1;
      end

      // q_k into the basis memory, one half word at a time
      S_QW: begin
        want = 1'b1;
        reads_gram = 1'b1;
        op.op = 1'b1;
        op.src_a = A_GRAM;
        op.src_b = B_Y;
        op.shift = 6'(half_exp);
        op.dest_mem = MEM_BASIS;
        op.unit = {2'd0, k[3], idx[0]};
        op.addr = {k[2:0], idx[6:1]};
        pass_end = (idx == 7'd127);
      end

      // r_kk = m y
      S_RDIAG: begin
        want = 1'b1;
        op.op = 1'b1;
        op.src_a = A_M;
        op.src_b = B_Y;
        op.shift = 6'd60 - 6'(half_exp) + 6'(scale);
        op.dest_mem = MEM_GRAM;
        op.addr = R_BASE + 9'(tri_k) + 9'(k);
        pass_end = 1'b1;
      end

      // smallest diagonal entry, by its leading one
      S_MIN: begin
        want = 1'b1;
        reads_gram = 1'b1;
        gram_addr = r_kk_addr;
        op.op = 1'b1;
        op.src_a = A_GRAM;
        op.shift = 6'd0;
        op.track = 1'b1;
        pass_end = (kk == p_last);
      end

      // r_kk^2 for its reciprocal
      S_DSQ: begin
        want = 1'b1;
        reads_gram = 1'b1;
        gram_addr = r_kk_addr;
        op.op = 1'b1;
        op.src_a = A_GRAM;
        op.src_b = B_GRAM;
        pass_end = 1'b1;
      end

      // X_kk = 2^G / r_kk
      S_XKK: begin
        want = 1'b1;
        op.op = 1'b1;
        op.src_a = A_Y;
        op.shift = 6'd31 + 6'(half_exp) - g;
        op.sat = SAT_29;
        op.dest_mem = MEM_GRAM;
        op.addr = r_kk_addr;
        pass_end = 1'b1;
      end

      // sigma = sum of r_jm X_m,col, two reads a product
      S_BSUM: begin
        want = 1'b1;
        reads_gram = 1'b1;
        if (!pair) begin
          gram_addr = R_BASE + 9'(tri_kk) + 9'(jj);
          op.hold = 1'b1;
        end else begin
          gram_addr = R_BASE + 9'(tri_col) + 9'(kk);
          op.op = 1'b1;
          op.src_a = A_HOLD;
          op.src_b = B_GRAM;
          op.first = (kk == jj + 4'd1);
          op.last = (kk == col);
        end
        pass_end = pair && (kk == col);
      end

      // sigma brought to 30 bits
      S_BNORM: begin
        want = 1'b1;
        op.op = 1'b1;
        op.src_a = A_IMM;
        op.first = 1'b0;
        op.shift = norm_shift;
        op.dest_reg = REG_C;
        pass_end = 1'b1;
      end

      // X_j,col = -X_jj sigma
      S_BX: begin
        want = 1'b1;
        reads_gram = 1'b1;
        gram_addr = R_BASE + 9'(tri_jj) + 9'(jj);
        op.op = 1'b1;
        op.src_a = A_GRAM;
        op.src_b = B_C;
        op.neg = 1'b1;
        op.shift = g - norm_shift;
        op.sat = SAT_29;
        op.check = 1'b1;
        op.dest_mem = MEM_GRAM;
        op.addr = R_BASE + 9'(tri_col) + 9'(jj);
        pass_end = 1'b1;
      end

      // Y_b = sum of X_rk q_kb, once for the shift and once to write
      S_ROW1, S_ROW2: begin
        want = 1'b1;
        reads_gram = 1'b1;
        gram_addr = R_BASE + 9'(tri_kk) + 9'(rr);
        reads_basis = 1'b1;
        op.op = 1'b1;
        op.src_a = A_GRAM;
        op.src_b = B_BASIS;
        op.half = idx[0];
        op.first = (kk == rr);
        op.last = (kk == p_last);
        op.track = (state == S_ROW1);
        op.shift = out_shift;
        op.sat = SAT_16;
        op.dest_mem = (state == S_ROW2) ? MEM_BANK : MEM_NONE;
        op.unit = row_bank;
        op.addr = {1'b0, row_upper, idx};
        pass_end = (kk == p_last) && (idx == 7'd127);
      end

      // row shift word
      S_RSH: begin
        want = 1'b1;
        op.op = 1'b1;
        op.src_a = A_IMM;
        op.imm = {1'b0, row_shift};
        op.shift = 6'd0;
        op.dest_mem = MEM_GRAM;
        op.addr = SHIFT_BASE + 9'(rr);
        pass_end = 1'b1;
      end

      // diagonal of X X^T for the scale of W
      S_WD: begin
        want = 1'b1;
        reads_gram = 1'b1;
        gram_addr = R_BASE + 9'(tri_kk) + 9'(ii);
        op.op = 1'b1;
        op.src_a = A_GRAM;
        op.src_b = B_GRAM;
        op.first = (kk == ii);
        op.last = (kk == p_last);
        op.track = 1'b1;
        pass_end = (ii == p_last) && (kk == p_last);
      end

      // W_ij, rounded down so the largest entry stays below 2^27
      S_WALL: begin
        want = 1'b1;
        reads_gram = 1'b1;
        if (!pair) begin
          gram_addr = R_BASE + 9'(tri_kk) + 9'(ii);
          op.hold = 1'b1;
        end else begin
          gram_addr = R_BASE + 9'(tri_kk) + 9'(jj);
          op.op = 1'b1;
          op.src_a = A_HOLD;
          op.src_b = B_GRAM;
          op.first = (kk == jj);
          op.last = (kk == p_last);
          op.shift = 6'(w_shift);
          op.round = 1'b0;
          op.dest_mem = MEM_GRAM;
          op.addr = 9'(tri_jj) + 9'(ii);
        end
        pass_end = pair && (kk == p_last) && (ii == jj) && (jj == p_last);
      end

      default: begin
        want = 1'b0;
      end
    endcase
  end

  // a read of the Gram memory waits while a result is written to it
  assign fire = want && !(reads_gram && gram_write_next);

  // issue registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      gram_rd_en <= 1'b0;
      basis_rd_en <= 1'b0;
      pix_rd_en <= 1'b0;
    end else begin
      issue_valid <= fire;
      gram_rd_en <= fire && reads_gram;
      basis_rd_en <= fire && reads_basis;
      pix_rd_en <= fire && reads_pix;
    end
  end

  always_ff @(posedge clk) begin
    issue <= op;
    gram_rd_addr <= gram_addr;
    basis_rd_sel <= basis_sel;
    basis_rd_addr <= basis_addr;
    pix_rd_addr <= {cand_slot, idx[6:1]};
  end

  // endmember writes meet the pixel word two cycles after its read
  logic       endm_c1;
  logic       endm_c2;
  logic [8:0] endm_addr_c0;
  logic [8:0] endm_addr_c1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      endm_c1 <= 1'b0;
      endm_c2 <= 1'b0;
      endm_we <= 1'b0;
    end else begin
      endm_c1 <= fire && writes_endm;
      endm_c2 <= endm_c1;
      endm_we <= endm_c2;
    end
  end

  always_ff @(posedge clk) begin
    endm_addr_c0 <= {k[2:0], idx[6:1]};
    endm_addr_c1 <= endm_addr_c0;
    endm_addr <= endm_addr_c1;
  end

  assign endm_sel = k[3];

  // signed row shift before its limits
  assign row_shift_raw = $signed({2'b00, g}) + 8'sd13 - $signed({2'b00, tracked});

  // passes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= S_IDLE;
      resume <= S_IDLE;
      rsqrt_return <= S_IDLE;
      is_qr <= 1'b0;
      k <= '0;
      sweep <= 1'b0;
      idx <= '0;
      jj <= '0;
      kk <= '0;
      ii <= '0;
      rr <= '0;
      col <= '0;
      pair <= 1'b0;
      iteration <= '0;
      rank_flag <= 1'b0;
      scale <= '0;
      half_exp <= '0;
      g <= '0;
      norm_shift <= '0;
      row_shift <= '0;
      out_shift <= '0;
      w_shift <= '0;
      done <= 1'b0;
      rank_err <= 1'b0;
      seed_load <= 1'b0;
      track_reset <= 1'b0;
      track_mode <= TRACK_OUT_MAX;
      check_clear <= 1'b0;
    end else begin
      done <= 1'b0;
      rank_err <= 1'b0;
      seed_load <= 1'b0;
      track_reset <= 1'b0;
      check_clear <= 1'b0;

      case (state)
        S_IDLE: begin
          if (cmd_valid) begin
            k <= cmd_k;
            is_qr <= (cmd == CMD_QR);
            sweep <= 1'b0;
            idx <= '0;
            kk <= '0;
            jj <= '0;
            pair <= 1'b0;
            rank_flag <= 1'b0;
            check_clear <= 1'b1;
            track_reset <= 1'b1;
            if (cmd == CMD_FINAL) begin
              track_mode <= TRACK_OUT_MIN;
              state <= S_MIN;
            end else if (cmd == CMD_QR) begin
              track_mode <= TRACK_OUT_MAX;
              state <= S_COPY;
            end else begin
              track_mode <= TRACK_OUT_MAX;
              state <= S_INIT;
            end
          end
        end

        // Shifts that depend on a finished pass are set on the way out.
        S_WAIT: begin
          if (drained) begin
            state <= resume;
            idx <= '0;
            pair <= 1'b0;
            case (resume)
              S_BANK: begin
                out_shift <= (tracked > 6'd14) ? tracked - 6'd14 : 6'd0;
              end
              S_SCALE: begin
                scale <= (tracked < 6'd25) ? 5'(6'd25 - tracked) : 5'd0;
              end
              S_RANK: begin
                half_exp <= sum_msb[5:1];
              end
              S_RSEED: begin
                seed_load <= 1'b1;
                iteration <= '0;
                state <= S_RSU;
              end
              S_DSQ: begin
                if (kk == 4'd0) begin
                  g <= tracked + 6'd25;
                end
              end
              S_RSN: begin
                half_exp <= sum_msb[5:1];
              end
              S_BNORM: begin
                norm_shift <= (sum_msb > 6'd29) ? sum_msb - 6'd29 : 6'd0;
              end
              S_RSH: begin
                if (row_shift_raw < 0) begin
                  row_shift <= 5'd0;
                  rank_flag <= 1'b1;
                  out_shift <= g - 6'd1;
                end else begin
                  row_shift <= 5'(row_shift_raw);
                  out_shift <= g - 6'd1 - 6'(row_shift_raw);
                end
              end
              S_WALL: begin
                w_shift <= 5'(tracked - 6'd26);
                jj <= '0;
                ii <= '0;
                kk <= '0;
              end
              default: begin
              end
            endcase
          end
        end

        S_INIT, S_COPY: begin
          if (fire) begin
            idx <= idx + 7'd1;
            if (pass_end) begin
              jj <= '0;
              state <= S_WAIT;
              if (k != 4'd0) begin
                resume <= S_DOT;
              end else if (is_qr) begin
                resume <= S_SCALE;
              end else begin
                resume <= S_BANK;
              end
            end
          end
        end

        S_DOT: begin
          if (fire) begin
            idx <= idx + 7'd1;
            if (pass_end) begin
              state <= S_WAIT;
              if (is_qr && sweep) begin
                resume <= S_RUPD;
              end else begin
                resume <= S_UPD;
              end
              if (jj == k - 4'd1) begin
                track_reset <= 1'b1;
              end
            end
          end
        end

        S_RUPD: begin
          if (fire) begin
            pair <= !pair;
            if (pass_end) begin
              idx <= '0;
              state <= S_UPD;
            end
          end
        end

        S_UPD: begin
          if (fire) begin
            idx <= idx + 7'd1;
            if (pass_end) begin
              state <= S_WAIT;
              if (jj != k - 4'd1) begin
                jj <= jj + 4'd1;
                resume <= S_DOT;
              end else if (!is_qr) begin
                resume <= S_BANK;
              end else if (!sweep) begin
                resume <= S_SCALE;
              end else begin
                resume <= S_NORM;
              end
            end
          end
        end

        S_BANK: begin
          if (fire) begin
            idx <= idx + 7'd1;
            if (pass_end) begin
              state <= S_WAIT;
              resume <= S_DONE;
            end
          end
        end

        S_SCALE: begin
          if (fire) begin
            idx <= idx + 7'd1;
            if (pass_end) begin
              sweep <= 1'b1;
              jj <= '0;
              state <= S_WAIT;
              if (k != 4'd0) begin
                resume <= S_DOT;
              end else begin
                resume <= S_NORM;
              end
            end
          end
        end

        S_NORM: begin
          if (fire) begin
            idx <= idx + 7'd1;
            if (pass_end) begin
              state <= S_WAIT;
              resume <= S_RANK;
            end
          end
        end

        // r_kk below 32 sample LSBs ends the command
        S_RANK: begin
          if ({1'b0, sum_msb} < 7'd34 + {1'b0, scale, 1'b0}) begin
            rank_flag <= 1'b1;
            state <= S_DONE;
          end else begin
            rsqrt_return <= S_QW;
            state <= S_RSN;
          end
        end

        S_RSN: begin
          if (fire) begin
            state <= S_WAIT;
            resume <= S_RSEED;
          end
        end

        S_RSU: begin
          if (fire) begin
            state <= S_WAIT;
            resume <= S_RSW;
          end
        end

        S_RSW: begin
          if (fire) begin
            state <= S_WAIT;
            resume <= S_RSY;
          end
        end

        S_RSY: begin
          if (fire) begin
            state <= S_WAIT;
            if (iteration == 2'd2) begin
              resume <= rsqrt_return;
            end else begin
              iteration <= iteration + 2'd1;
              resume <= S_RSU;
            end
          end
        end

        S_QW: begin
          if (fire) begin
            idx <= idx + 7'd1;
            if (pass_end) begin
              state <= S_RDIAG;
            end
          end
        end

        S_RDIAG: begin
          if (fire) begin
            state <= S_WAIT;
            resume <= S_DONE;
          end
        end

        S_MIN: begin
          if (fire) begin
            kk <= kk + 4'd1;
            if (pass_end) begin
              kk <= '0;
              state <= S_WAIT;
              resume <= S_DSQ;
            end
          end
        end

        S_DSQ: begin
          if (fire) begin
            rsqrt_return <= S_XKK;
            state <= S_WAIT;
            resume <= S_RSN;
          end
        end

        S_XKK: begin
          if (fire) begin
            state <= S_WAIT;
            if (kk != p_last) begin
              kk <= kk + 4'd1;
              resume <= S_DSQ;
            end else if (p_last == 4'd0) begin
              rr <= '0;
              kk <= '0;
              track_reset <= 1'b1;
              track_mode <= TRACK_SUM_MAX;
              resume <= S_ROW1;
            end else begin
              col <= p_last;
              jj <= p_last - 4'd1;
              kk <= p_last;
              resume <= S_BSUM;
            end
          end
        end

        S_BSUM: begin
          if (fire) begin
            pair <= !pair;
            if (pass_end) begin
              state <= S_WAIT;
              resume <= S_BNORM;
            end else if (pair) begin
              kk <= kk + 4'd1;
            end
          end
        end

        S_BNORM: begin
          if (fire) begin
            state <= S_WAIT;
            resume <= S_BX;
          end
        end

        S_BX: begin
          if (fire) begin
            state <= S_WAIT;
            if (jj != 4'd0) begin
              jj <= jj - 4'd1;
              kk <= jj;
              resume <= S_BSUM;
            end else if (col != 4'd1) begin
              col <= col - 4'd1;
              jj <= col - 4'd2;
              kk <= col - 4'd1;
              resume <= S_BSUM;
            end else begin
              rr <= '0;
              kk <= '0;
              track_reset <= 1'b1;
              track_mode <= TRACK_SUM_MAX;
              resume <= S_ROW1;
            end
          end
        end

        S_ROW1, S_ROW2: begin
          if (fire) begin
            if (kk != p_last) begin
              kk <= kk + 4'd1;
            end else begin
              kk <= rr;
              idx <= idx + 7'd1;
            end
            if (pass_end && (state == S_ROW1)) begin
              state <= S_WAIT;
              resume <= S_RSH;
            end else if (pass_end && (rr != p_last)) begin
              rr <= rr + 4'd1;
              kk <= rr + 4'd1;
              track_reset <= 1'b1;
              state <= S_WAIT;
              resume <= S_ROW1;
            end else if (pass_end) begin
              ii <= '0;
              kk <= '0;
              track_reset <= 1'b1;
              state <= S_WAIT;
              resume <= S_WD;
            end
          end
        end

        S_RSH: begin
          if (fire) begin
            idx <= '0;
            kk <= rr;
            state <= S_ROW2;
          end
        end

        S_WD: begin
          if (fire) begin
            if (kk != p_last) begin
              kk <= kk + 4'd1;
            end else begin
              ii <= ii + 4'd1;
              kk <= ii + 4'd1;
            end
            if (pass_end) begin
              state <= S_WAIT;
              resume <= S_WALL;
            end
          end
        end

        S_WALL: begin
          if (fire) begin
            pair <= !pair;
            if (pass_end) begin
              state <= S_WAIT;
              resume <= S_DONE;
            end else if (pair && (kk != p_last)) begin
              kk <= kk + 4'd1;
            end else if (pair && (ii != jj)) begin
              ii <= ii + 4'd1;
              kk <= jj;
            end else if (pair) begin
              jj <= jj + 4'd1;
              ii <= '0;
              kk <= jj + 4'd1;
            end
          end
        end

        S_DONE: begin
          done <= 1'b1;
          rank_err <= rank_flag || check_flag;
          state <= S_IDLE;
        end

        default: begin
          state <= S_IDLE;
        end
      endcase
    end
  end

endmodule
