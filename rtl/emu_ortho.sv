// Orthogonalization and reciprocal unit.
// It runs the commands DIR, QR and FINAL of extraction on one 32x32
// multiply-accumulate pipeline (emu_ortho_dp) under a pass sequencer
// (emu_ortho_seq), and owns the endmember, basis and Gram memories. While it
// is idle those memories answer the APB window, and the Gram memory also
// serves the reads of the active-set unit.
module emu_ortho #(
  parameter int LANES = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,

  input  logic [4:0]  cfg_p,
  input  logic        cmd_valid,
  input  logic [1:0]  cmd,
  input  logic [3:0]  cmd_k,
  input  logic [1:0]  cand_slot,
  output logic        done,
  output logic        rank_err,

  output logic        lfsr_step,
  input  logic [15:0] lfsr_value,

  output logic        pix_rd_en,
  output logic [7:0]  pix_rd_addr,
  input  logic [31:0] pix_rd_data,

  output logic        bank_en,
  output logic [3:0]  bank_sel,
  output logic [7:0]  bank_addr,
  output logic [15:0] bank_wdata,

  input  logic        gram_rd_en,
  input  logic [8:0]  gram_rd_addr,
  output logic [31:0] gram_rd_data,

  input  logic        win_en,
  input  logic        win_we,
  input  logic [2:0]  win_mem,
  input  logic [8:0]  win_addr,
  input  logic        win_hi,
  input  logic [31:0] win_wdata,
  output logic [31:0] win_rdata
);

  import emu_ortho_pkg::*;

  // sequencer to pipeline
  op_t         issue;
  logic        issue_valid;
  logic        active;
  logic        seq_gram_rd;
  logic [8:0]  seq_gram_addr;
  logic        seq_basis_rd;
  logic        seq_basis_sel;
  logic [8:0]  seq_basis_addr;
  logic        endm_we;
  logic        endm_sel;
  logic [8:0]  endm_addr;
  logic        seed_load;
  logic        track_reset;
  logic [1:0]  track_mode;
  logic        check_clear;
  logic        dp_busy;
  logic        gram_write_next;
  logic [5:0]  sum_msb;
  logic [5:0]  tracked;
  logic        check_flag;

  // pipeline results
  logic        wr_gram;
  logic        wr_basis;
  logic        wr_bank;
  logic [3:0]  wr_unit;
  logic [8:0]  wr_addr;
  logic [31:0] wr_data;

  // memory ports
  logic        gram_en;
  logic        gram_we;
  logic [8:0]  gram_addr;
  logic [31:0] gram_wdata;
  logic [31:0] gram_rdata;
  logic [1:0]  endm_en;
  logic [1:0]  endm_wen;
  logic [8:0]  endm_port_addr;
  logic [31:0] endm_wdata;
  logic [31:0] endm_rdata [2];
  logic [1:0]  basis_en;
  logic [1:0]  basis_wen;
  logic [8:0]  basis_addr [2];
  logic [63:0] basis_mask;
  logic [63:0] basis_wdata;
  logic [63:0] basis_rdata [2];
  logic [63:0] basis_read;
  logic [1:0]  basis_sel_d;
  logic        win_gram;
  logic [2:0]  win_mem_d1;
  logic [2:0]  win_mem_d2;
  logic        win_hi_d1;
  logic        win_hi_d2;
  logic        dp_clk;
  logic        dp_clk_en;

  emu_ortho_seq #(
    .LANES(LANES)
  ) u_seq (
    .clk            (clk),
    .rst_n          (rst_n),
    .cfg_p          (cfg_p),
    .cmd_valid      (cmd_valid),
    .cmd            (cmd),
    .cmd_k          (cmd_k),
    .cand_slot      (cand_slot),
    .done           (done),
    .rank_err       (rank_err),
    .active         (active),
    .issue          (issue),
    .issue_valid    (issue_valid),
    .gram_rd_en     (seq_gram_rd),
    .gram_rd_addr   (seq_gram_addr),
    .basis_rd_en    (seq_basis_rd),
    .basis_rd_sel   (seq_basis_sel),
    .basis_rd_addr  (seq_basis_addr),
    .pix_rd_en      (pix_rd_en),
    .pix_rd_addr    (pix_rd_addr),
    .endm_we        (endm_we),
    .endm_sel       (endm_sel),
    .endm_addr      (endm_addr),
    .seed_load      (seed_load),
    .track_reset    (track_reset),
    .track_mode     (track_mode),
    .check_clear    (check_clear),
    .dp_busy        (dp_busy),
    .gram_write_next(gram_write_next),
    .sum_msb        (sum_msb),
    .tracked        (tracked),
    .check_flag     (check_flag)
  );

  // The pipeline only runs for a command; it is empty whenever the
  // sequencer is idle, so its clock stops then.
  assign dp_clk_en = active || cmd_valid;

  emu_clkgate u_dp_gate (
    .clk    (clk),
    .en     (dp_clk_en),
    .test_en(test_en),
    .gclk   (dp_clk)
  );

  emu_ortho_dp u_dp (
    .clk            (dp_clk),
    .rst_n          (rst_n),
    .test_en        (test_en),
    .issue          (issue),
    .issue_valid    (issue_valid),
    .gram_rdata     (gram_rdata),
    .basis_rdata    (basis_read),
    .pix_rdata      (pix_rd_data),
    .lfsr_value     (lfsr_value),
    .lfsr_step      (lfsr_step),
    .seed_load      (seed_load),
    .track_reset    (track_reset),
    .track_mode     (track_mode),
    .check_clear    (check_clear),
    .busy           (dp_busy),
    .gram_write_next(gram_write_next),
    .sum_msb        (sum_msb),
    .tracked        (tracked),
    .check_flag     (check_flag),
    .wr_gram        (wr_gram),
    .wr_basis       (wr_basis),
    .wr_bank        (wr_bank),
    .wr_unit        (wr_unit),
    .wr_addr        (wr_addr),
    .wr_data        (wr_data)
  );

  // bank writes go through the projection array
  assign bank_en = wr_bank;
  assign bank_sel = wr_unit;
  assign bank_addr = wr_addr[7:0];
  assign bank_wdata = wr_data[15:0];

  // Gram memory: the unit's own writes and reads, else the window, else the
  // active-set unit
  assign win_gram = win_en && (win_mem == WIN_GRAM);

  always_comb begin
    gram_en = 1'b1;
    gram_we = 1'b0;
    gram_addr = gram_rd_addr;
    gram_wdata = win_wdata;
    if (wr_gram) begin
      gram_we = 1'b1;
      gram_addr = wr_addr;
      gram_wdata = wr_data;
    end else if (seq_gram_rd) begin
      gram_addr = seq_gram_addr;
    end else if (win_gram) begin
      gram_we = win_we;
      gram_addr = win_addr;
    end else begin
      gram_en = gram_rd_en;
    end
  end

  emu_sram_512x32 u_gram (
    .clk  (clk),
    .en   (gram_en),
    .we   (gram_we),
    .addr (gram_addr),
    .wdata(gram_wdata),
    .rdata(gram_rdata)
  );

  assign gram_rd_data = gram_rdata;

  // endmember memories: pixel words during QR, else the window
  always_comb begin
    for (int i = 0; i < 2; i++) begin
      endm_en[i] = (endm_we && (endm_sel == i[0])) || (win_en && (win_mem == (WIN_ENDM0 + 3'(i))));
      endm_wen[i] = endm_we || win_we;
    end
    if (endm_we) begin
      endm_port_addr = endm_addr;
      endm_wdata = pix_rd_data;
    end else begin
      endm_port_addr = win_addr;
      endm_wdata = win_wdata;
    end
  end

  for (genvar i = 0; i < 2; i++) begin : g_endm
    emu_sram_512x32 u_endm (
      .clk  (clk),
      .en   (endm_en[i]),
      .we   (endm_wen[i]),
      .addr (endm_port_addr),
      .wdata(endm_wdata),
      .rdata(endm_rdata[i])
    );
  end

  // basis memories: q_k one half word at a time, reads for the products,
  // else the window
  always_comb begin
    for (int i = 0; i < 2; i++) begin
      if (wr_basis) begin
        basis_en[i] = (wr_unit[1] == i[0]);
        basis_wen[i] = 1'b1;
        basis_addr[i] = wr_addr;
      end else if (seq_basis_rd) begin
        basis_en[i] = (seq_basis_sel == i[0]);
        basis_wen[i] = 1'b0;
        basis_addr[i] = seq_basis_addr;
      end else begin
        basis_en[i] = win_en && (win_mem == (WIN_BASIS0 + 3'(i)));
        basis_wen[i] = win_we;
        basis_addr[i] = win_addr;
      end
    end
    if (wr_basis) begin
      basis_mask = {{32{wr_unit[0]}}, {32{!wr_unit[0]}}};
      basis_wdata = {wr_data, wr_data};
    end else begin
      basis_mask = {{32{win_hi}}, {32{!win_hi}}};
      basis_wdata = {win_wdata, win_wdata};
    end
  end

  for (genvar i = 0; i < 2; i++) begin : g_basis
    emu_sram_512x64 u_basis (
      .clk  (clk),
      .en   (basis_en[i]),
      .we   (basis_wen[i]),
      .addr (basis_addr[i]),
      .wmask(basis_mask),
      .wdata(basis_wdata),
      .rdata(basis_rdata[i])
    );
  end

  // The window and the active-set unit's reads share the memory ports with
  // the sequencer and must only come while the unit is idle.
  always_ff @(posedge clk) begin
    if (rst_n && active) begin
      assert (!win_en);
      assert (!gram_rd_en);
    end
  end

  // read data selects follow the two-cycle read latency
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      basis_sel_d <= '0;
      win_mem_d1 <= '0;
      win_mem_d2 <= '0;
      win_hi_d1 <= 1'b0;
      win_hi_d2 <= 1'b0;
    end else begin
      basis_sel_d <= {basis_sel_d[0], seq_basis_sel};
      win_mem_d1 <= win_mem;
      win_mem_d2 <= win_mem_d1;
      win_hi_d1 <= win_hi;
      win_hi_d2 <= win_hi_d1;
    end
  end

  assign basis_read = basis_sel_d[1] ? basis_rdata[1] : basis_rdata[0];

  always_comb begin
    case (win_mem_d2)
      WIN_ENDM0: win_rdata = endm_rdata[0];
      WIN_ENDM1: win_rdata = endm_rdata[1];
      WIN_BASIS0: win_rdata = win_hi_d2 ? basis_rdata[0][63:32] : basis_rdata[0][31:0];
      WIN_BASIS1: win_rdata = win_hi_d2 ? basis_rdata[1][63:32] : basis_rdata[1][31:0];
      default: win_rdata = gram_rdata;
    endcase
  end

endmodule
