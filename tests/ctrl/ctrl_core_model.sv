`timescale 1ns/1ps
// Behavioural stand-in for the units around the sequencer, with the window memories
module ctrl_core_model (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [4:0]  cfg_p,
  input  logic [15:0] cfg_train_count,
  input  logic        intake_en,
  input  logic        train_mode,
  input  logic        unmix_mode,
  input  logic        pass_start,
  output logic        pix_end,
  output logic        pix_bad,
  output logic        full_valid,
  input  logic        slot_flush,
  input  logic        ctrl_rel_valid,
  input  logic [1:0]  ctrl_rel_slot,
  input  logic        seed_load,
  input  logic [31:0] seed_value,
  output logic        train_sum_valid,
  output logic        train_bad,
  output logic        cand_valid,
  output logic [1:0]  cand_slot,
  input  logic        ortho_cmd_valid,
  input  logic [1:0]  ortho_cmd,
  input  logic [3:0]  ortho_cmd_k,
  output logic        ortho_done,
  output logic        ortho_rank_err,
  input  logic        aset_reload,
  output logic        aset_model_ready,
  output logic        aset_busy,
  output logic        proj_busy,
  output logic        ingress_busy,

  input  logic        win_pix_en,
  input  logic        win_bank_en,
  input  logic        win_ortho_en,
  input  logic        win_we,
  input  logic [3:0]  win_bank_sel,
  input  logic [2:0]  win_ortho_mem,
  input  logic [8:0]  win_addr,
  input  logic        win_hi,
  input  logic [31:0] win_wdata,
  output logic [31:0] win_pix_rdata,
  output logic [15:0] win_bank_rdata,
  output logic [31:0] win_ortho_rdata,

  input  logic        running
);

  // knobs set by the bench
  int pixel_gap = 6;
  int bad_pixel_at = -1;
  int no_candidate_pass = -1;
  int rank_error_k = -1;
  int unmix_latency = 30;
  int hold_busy = 0;
  bit feed = 1'b1;

  // what happened, read by the bench
  int seed_loads = 0;
  logic [31:0] last_seed = '0;
  logic [4:0] last_p = '0;
  logic [15:0] last_count = '0;
  int reloads = 0;
  int flushes = 0;
  int releases = 0;
  int passes = 0;
  int window_writes = 0;
  int window_strobes = 0;
  int unmix_taken = 0;
  int unmix_done = 0;
  int errors = 0;
  logic [1:0] cmd_log[$];
  logic [3:0] k_log[$];

  // window memories
  logic [15:0] bank_mem[16][256];
  logic [31:0] pix_mem[256];
  logic [31:0] ortho_mem[5][512];
  logic [31:0] basis_hi_mem[2][512];
  logic [31:0] pix_dout;
  logic [15:0] bank_dout;
  logic [31:0] ortho_dout;

  always @(posedge clk) begin
    if (win_pix_en || win_bank_en || win_ortho_en) begin
      window_strobes <= window_strobes + 1;
      if (running) begin
        $display("MODEL ERROR %0t: window strobe while running", $time);
        errors <= errors + 1;
      end
    end

    if (win_pix_en && win_we) begin
      pix_mem[win_addr[7:0]] <= win_wdata;
      window_writes <= window_writes + 1;
    end else if (win_pix_en) begin
      pix_dout <= pix_mem[win_addr[7:0]];
    end

    if (win_bank_en && win_we) begin
      bank_mem[win_bank_sel][win_addr[7:0]] <= win_wdata[15:0];
      window_writes <= window_writes + 1;
    end else if (win_bank_en) begin
      bank_dout <= bank_mem[win_bank_sel][win_addr[7:0]];
    end

    if (win_ortho_en && win_we) begin
      if (win_hi) begin
        basis_hi_mem[win_ortho_mem - 3'd2][win_addr] <= win_wdata;
      end else begin
        ortho_mem[win_ortho_mem][win_addr] <= win_wdata;
      end
      window_writes <= window_writes + 1;
    end else if (win_ortho_en) begin
      ortho_dout <= win_hi ? basis_hi_mem[win_ortho_mem - 3'd2][win_addr] : ortho_mem[win_ortho_mem][win_addr];
    end

    // read registers beside the macros
    win_pix_rdata <= pix_dout;
    win_bank_rdata <= bank_dout;
    win_ortho_rdata <= ortho_dout;
  end

  // orthogonalization unit
  int ortho_left = 0;
  logic [1:0] ortho_last_cmd;
  logic [3:0] ortho_last_k;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ortho_left <= 0;
      ortho_done <= 1'b0;
      ortho_rank_err <= 1'b0;
    end else begin
      ortho_done <= 1'b0;
      ortho_rank_err <= 1'b0;
      if (ortho_cmd_valid) begin
        if (ortho_left != 0) begin
          $display("MODEL ERROR %0t: orthogonalization command while busy", $time);
          errors <= errors + 1;
        end
        cmd_log.push_back(ortho_cmd);
        k_log.push_back(ortho_cmd_k);
        ortho_last_cmd <= ortho_cmd;
        ortho_last_k <= ortho_cmd_k;
        ortho_left <= 5 + $urandom_range(15);
      end else if (ortho_left == 1) begin
        ortho_left <= 0;
        ortho_done <= 1'b1;
        ortho_rank_err <= (ortho_last_cmd == 2'd1) && (int'(ortho_last_k) == rank_error_k);
      end else if (ortho_left != 0) begin
        ortho_left <= ortho_left - 1;
      end
    end
  end

  // ingress, array and tracker in training; pixels of a few cycles each
  int gap_left = 0;
  int good_in_pass = 0;
  int pixel_index = 0;
  bit receiving = 0;
  int sum_delay = 0;
  bit sum_bad = 0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pix_end <= 1'b0;
      pix_bad <= 1'b0;
      train_sum_valid <= 1'b0;
      train_bad <= 1'b0;
      cand_valid <= 1'b0;
      cand_slot <= '0;
      receiving <= 0;
      gap_left <= 0;
      sum_delay <= 0;
      good_in_pass <= 0;
      full_valid <= 1'b0;
      unmix_taken <= 0;
      unmix_done <= 0;
    end else begin
      pix_end <= 1'b0;
      pix_bad <= 1'b0;
      train_sum_valid <= 1'b0;

      if (pass_start) begin
        good_in_pass <= 0;
        cand_valid <= 1'b0;
        passes <= passes + 1;
      end

      // a pixel starts only while intake is open, and is then received to its end
      if (!receiving && intake_en && feed && (gap_left == 0)
          && !(train_mode && !unmix_mode && (good_in_pass >= int'(cfg_train_count)))
          && !(unmix_mode && (unmix_taken - unmix_done >= 4))) begin
        receiving <= 1;
        gap_left <= pixel_gap;
      end else if (receiving && (gap_left == 0)) begin
        receiving <= 0;
        pix_end <= 1'b1;
        pix_bad <= (pixel_index == bad_pixel_at);
        pixel_index <= pixel_index + 1;
        if (train_mode && !unmix_mode) begin
          sum_delay <= 3;
          sum_bad <= (pixel_index == bad_pixel_at);
          if (pixel_index != bad_pixel_at) begin
            good_in_pass <= good_in_pass + 1;
          end
        end else if (pixel_index != bad_pixel_at) begin
          unmix_taken <= unmix_taken + 1;
        end
        gap_left <= 2;
      end else if (gap_left != 0) begin
        gap_left <= gap_left - 1;
      end

      if (sum_delay == 1) begin
        train_sum_valid <= 1'b1;
        train_bad <= sum_bad;
        if (!sum_bad && (passes - 1 != no_candidate_pass)) begin
          cand_valid <= 1'b1;
          cand_slot <= 2'(pixel_index);
        end
      end
      if (sum_delay != 0) begin
        sum_delay <= sum_delay - 1;
      end

      full_valid <= (unmix_taken != unmix_done) && ((unmix_taken - unmix_done) > 1);
    end
  end

  // hold_busy keeps the array busy for that many cycles, to stretch a drain
  always @(posedge clk) begin
    if (hold_busy != 0) begin
      hold_busy <= hold_busy - 1;
    end
  end

  assign ingress_busy = receiving;
  assign proj_busy = (sum_delay != 0) || (hold_busy != 0);

  // active-set unit: a fixed latency per pixel and a model load
  int load_left = 0;
  int out_left = 0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aset_model_ready <= 1'b0;
      load_left <= 0;
      out_left <= 0;
    end else begin
      if (aset_reload) begin
        aset_model_ready <= 1'b0;
        load_left <= 10 + $urandom_range(30);
        reloads <= reloads + 1;
      end else if (load_left == 1) begin
        aset_model_ready <= 1'b1;
        load_left <= 0;
      end else if (load_left != 0) begin
        load_left <= load_left - 1;
      end

      if ((out_left == 0) && (unmix_done != unmix_taken)) begin
        out_left <= unmix_latency;
      end else if (out_left == 1) begin
        out_left <= 0;
        unmix_done <= unmix_done + 1;
      end else if (out_left != 0) begin
        out_left <= out_left - 1;
      end
    end
  end

  assign aset_busy = (unmix_done != unmix_taken) || (load_left != 0);

  // events
  always @(posedge clk) begin
    if (seed_load) begin
      seed_loads <= seed_loads + 1;
      last_seed <= seed_value;
      last_p <= cfg_p;
      last_count <= cfg_train_count;
    end
    if (slot_flush) begin
      flushes <= flushes + 1;
    end
    if (ctrl_rel_valid) begin
      releases <= releases + 1;
      if (ctrl_rel_slot != cand_slot) begin
        $display("MODEL ERROR %0t: released slot %0d is not the candidate %0d", $time, ctrl_rel_slot, cand_slot);
        errors <= errors + 1;
      end
    end
    if (intake_en && !running) begin
      $display("MODEL ERROR %0t: intake open while not running", $time);
      errors <= errors + 1;
    end
    if (intake_en && unmix_mode && (load_left != 0 || !aset_model_ready)) begin
      $display("MODEL ERROR %0t: unmixing intake before the model load ended", $time);
      errors <= errors + 1;
    end
  end

endmodule
