`timescale 1ns/1ps
// Unit bench of emu_apb, emu_ctrl and emu_clkrst with a stand-in for the other units
module ctrl_tb;

  import emu_ctrl_pkg::*;

  localparam logic [11:0] A_ID = 12'h000;
  localparam logic [11:0] A_CTRL = 12'h004;
  localparam logic [11:0] A_CONFIG = 12'h008;
  localparam logic [11:0] A_SEED = 12'h00C;
  localparam logic [11:0] A_STATUS = 12'h010;
  localparam logic [11:0] A_IRQ_ENABLE = 12'h014;
  localparam logic [11:0] A_IRQ_PENDING = 12'h018;
  localparam logic [11:0] A_FRAME_COUNT = 12'h01C;
  localparam logic [11:0] A_WIN_ADDR = 12'h020;
  localparam logic [11:0] A_WIN_DATA = 12'h024;

  localparam int CORE_RESET_NS = 100;
  localparam int APB_RESET_NS = 50;

  // clocks; the APB clock starts at a random phase
  logic clk = 1'b0;
  logic apb_pclk = 1'b0;
  logic rst_n = 1'b0;
  logic apb_presetn = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  real apb_phase;

  initial begin
    forever #4.235 clk = !clk;
  end

  int seed;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    apb_phase = real'($urandom_range(2499)) / 100.0;
    #(apb_phase);
    forever #12.5 apb_pclk = !apb_pclk;
  end

  // APB bus
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        apb_irq;

  // clocks and resets
  logic [3:0]  clk_grp;
  logic        apb_clk;
  logic        core_rst_n;
  logic        apb_rst_n;
  logic        core_rst_apb_n;
  logic        apb_rst_core_n;
  logic        test_en;
  logic        scan_phase;

  // crossing
  logic        reg_req;
  logic [2:0]  reg_cmd;
  logic [4:0]  reg_p;
  logic [15:0] reg_train_count;
  logic [31:0] reg_seed;
  logic [4:0]  reg_win_sel;
  logic [8:0]  reg_win_word;
  logic [31:0] reg_win_data;
  logic        core_ack;
  logic [31:0] core_rdata;
  logic        core_running;
  logic        core_model_valid;
  logic        core_rank_err;
  logic        core_train_err;
  logic [7:0]  core_frame_gray;

  // core side
  logic [4:0]  cfg_p;
  logic [15:0] cfg_train_count;
  logic        intake_en;
  logic        train_mode;
  logic        unmix_mode;
  logic        pass_start;
  logic        pix_end;
  logic        pix_bad;
  logic        full_valid;
  logic        slot_flush;
  logic        ctrl_rel_valid;
  logic [1:0]  ctrl_rel_slot;
  logic        seed_load;
  logic [31:0] seed_value;
  logic        train_sum_valid;
  logic        train_bad;
  logic        cand_valid;
  logic [1:0]  cand_slot;
  logic        ortho_cmd_valid;
  logic [1:0]  ortho_cmd;
  logic [3:0]  ortho_cmd_k;
  logic        ortho_done;
  logic        ortho_rank_err;
  logic        aset_reload;
  logic        aset_model_ready;
  logic        aset_busy;
  logic        proj_busy;
  logic        ingress_busy;
  logic        win_pix_en;
  logic        win_bank_en;
  logic        win_ortho_en;
  logic        win_we;
  logic [3:0]  win_bank_sel;
  logic [2:0]  win_ortho_mem;
  logic [8:0]  win_addr;
  logic        win_hi;
  logic [31:0] win_wdata;
  logic [31:0] win_pix_rdata;
  logic [15:0] win_bank_rdata;
  logic [31:0] win_ortho_rdata;

  emu_clkrst u_clkrst (
    .clk           (clk),
    .rst_n         (rst_n),
    .apb_pclk      (apb_pclk),
    .apb_presetn   (apb_presetn),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .clk_grp       (clk_grp),
    .apb_clk       (apb_clk),
    .core_rst_n    (core_rst_n),
    .apb_rst_n     (apb_rst_n),
    .core_rst_apb_n(core_rst_apb_n),
    .apb_rst_core_n(apb_rst_core_n),
    .test_en       (test_en),
    .scan_phase    (scan_phase)
  );

  emu_apb #(
    .LANES(8)
  ) u_apb (
    .clk             (apb_clk),
    .rst_n           (apb_rst_n),
    .core_ready      (core_rst_apb_n),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .apb_irq         (apb_irq),
    .reg_req         (reg_req),
    .reg_cmd         (reg_cmd),
    .reg_p           (reg_p),
    .reg_train_count (reg_train_count),
    .reg_seed        (reg_seed),
    .reg_win_sel     (reg_win_sel),
    .reg_win_word    (reg_win_word),
    .reg_win_data    (reg_win_data),
    .core_ack        (core_ack),
    .core_rdata      (core_rdata),
    .core_running    (core_running),
    .core_model_valid(core_model_valid),
    .core_rank_err   (core_rank_err),
    .core_train_err  (core_train_err),
    .core_frame_gray (core_frame_gray)
  );

  emu_ctrl u_ctrl (
    .clk             (clk_grp[0]),
    .rst_n           (core_rst_n),
    .apb_rst_core_n  (apb_rst_core_n),
    .reg_req         (reg_req),
    .reg_cmd         (reg_cmd),
    .reg_p           (reg_p),
    .reg_train_count (reg_train_count),
    .reg_seed        (reg_seed),
    .reg_win_sel     (reg_win_sel),
    .reg_win_word    (reg_win_word),
    .reg_win_data    (reg_win_data),
    .core_ack        (core_ack),
    .core_rdata      (core_rdata),
    .core_running    (core_running),
    .core_model_valid(core_model_valid),
    .core_rank_err   (core_rank_err),
    .core_train_err  (core_train_err),
    .core_frame_gray (core_frame_gray),
    .cfg_p           (cfg_p),
    .cfg_train_count (cfg_train_count),
    .intake_en       (intake_en),
    .train_mode      (train_mode),
    .unmix_mode      (unmix_mode),
    .pass_start      (pass_start),
    .pix_end         (pix_end),
    .pix_bad         (pix_bad),
    .full_valid      (full_valid),
    .slot_flush      (slot_flush),
    .ctrl_rel_valid  (ctrl_rel_valid),
    .ctrl_rel_slot   (ctrl_rel_slot),
    .seed_load       (seed_load),
    .seed_value      (seed_value),
    .train_sum_valid (train_sum_valid),
    .train_bad       (train_bad),
    .cand_valid      (cand_valid),
    .cand_slot       (cand_slot),
    .ortho_cmd_valid (ortho_cmd_valid),
    .ortho_cmd       (ortho_cmd),
    .ortho_cmd_k     (ortho_cmd_k),
    .ortho_done      (ortho_done),
    .ortho_rank_err  (ortho_rank_err),
    .aset_reload     (aset_reload),
    .aset_model_ready(aset_model_ready),
    .aset_busy       (aset_busy),
    .proj_busy       (proj_busy),
    .ingress_busy    (ingress_busy),
    .win_pix_en      (win_pix_en),
    .win_bank_en     (win_bank_en),
    .win_ortho_en    (win_ortho_en),
    .win_we          (win_we),
    .win_bank_sel    (win_bank_sel),
    .win_ortho_mem   (win_ortho_mem),
    .win_addr        (win_addr),
    .win_hi          (win_hi),
    .win_wdata       (win_wdata),
    .win_pix_rdata   (win_pix_rdata),
    .win_bank_rdata  (win_bank_rdata),
    .win_ortho_rdata (win_ortho_rdata)
  );

  ctrl_core_model u_model (
    .clk             (clk_grp[0]),
    .rst_n           (core_rst_n),
    .cfg_p           (cfg_p),
    .cfg_train_count (cfg_train_count),
    .intake_en       (intake_en),
    .train_mode      (train_mode),
    .unmix_mode      (unmix_mode),
    .pass_start      (pass_start),
    .pix_end         (pix_end),
    .pix_bad         (pix_bad),
    .full_valid      (full_valid),
    .slot_flush      (slot_flush),
    .ctrl_rel_valid  (ctrl_rel_valid),
    .ctrl_rel_slot   (ctrl_rel_slot),
    .seed_load       (seed_load),
    .seed_value      (seed_value),
    .train_sum_valid (train_sum_valid),
    .train_bad       (train_bad),
    .cand_valid      (cand_valid),
    .cand_slot       (cand_slot),
    .ortho_cmd_valid (ortho_cmd_valid),
    .ortho_cmd       (ortho_cmd),
    .ortho_cmd_k     (ortho_cmd_k),
    .ortho_done      (ortho_done),
    .ortho_rank_err  (ortho_rank_err),
    .aset_reload     (aset_reload),
    .aset_model_ready(aset_model_ready),
    .aset_busy       (aset_busy),
    .proj_busy       (proj_busy),
    .ingress_busy    (ingress_busy),
    .win_pix_en      (win_pix_en),
    .win_bank_en     (win_bank_en),
    .win_ortho_en    (win_ortho_en),
    .win_we          (win_we),
    .win_bank_sel    (win_bank_sel),
    .win_ortho_mem   (win_ortho_mem),
    .win_addr        (win_addr),
    .win_hi          (win_hi),
    .win_wdata       (win_wdata),
    .win_pix_rdata   (win_pix_rdata),
    .win_bank_rdata  (win_bank_rdata),
    .win_ortho_rdata (win_ortho_rdata),
    .running         (core_running)
  );

  // checking
  int failures = 0;
  int min_waits = 1000;
  int max_waits = 0;

  task automatic fail(input string what);
    failures++;
    $display("FAIL %0t: %s", $time, what);
  endtask

  task automatic expect_equal(input string what, input logic [31:0] seen, input logic [31:0] wanted);
    if (seen !== wanted) begin
      fail($sformatf("%s: 0x%08h, expected 0x%08h", what, seen, wanted));
    end
  endtask

  // APB master; every task starts and ends just after a rising edge
  task automatic align();
    @(posedge apb_pclk);
    #1;
  endtask

  task automatic transfer(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                          output logic [31:0] rdata, output bit error);
    int waits;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = wdata;
    @(posedge apb_pclk);
    #1;
    apb_penable = 1'b1;
    waits = 0;
    forever begin
      @(posedge apb_pclk);
      if (apb_pready === 1'b1) begin
        break;
      end
      waits++;
      if (waits > 40) begin
        fail("PREADY stayed low");
        break;
      end
    end
    rdata = apb_prdata;
    error = apb_pslverr;
    if (waits > 0) begin
      min_waits = (waits < min_waits) ? waits : min_waits;
      max_waits = (waits > max_waits) ? waits : max_waits;
    end
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic write_ok(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    bit error;
    transfer(1'b1, addr, data, unused, error);
    if (error) begin
      fail($sformatf("write of 0x%03h ended with PSLVERR", addr));
    end
  endtask

  task automatic write_err(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    bit error;
    transfer(1'b1, addr, data, unused, error);
    if (!error) begin
      fail($sformatf("write of 0x%03h ended without PSLVERR", addr));
    end
  endtask

  task automatic read_ok(input logic [11:0] addr, output logic [31:0] data);
    bit error;
    transfer(1'b0, addr, 32'd0, data, error);
    if (error) begin
      fail($sformatf("read of 0x%03h ended with PSLVERR", addr));
    end
  endtask

  task automatic read_err(input logic [11:0] addr);
    logic [31:0] data;
    bit error;
    transfer(1'b0, addr, 32'd0, data, error);
    if (!error) begin
      fail($sformatf("read of 0x%03h ended without PSLVERR", addr));
    end
    expect_equal("read data of a failed read", data, 32'd0);
  endtask

  task automatic read_expect(input logic [11:0] addr, input logic [31:0] wanted);
    logic [31:0] data;
    read_ok(addr, data);
    expect_equal($sformatf("read of 0x%03h", addr), data, wanted);
  endtask

  function automatic logic [31:0] win_addr_value(input logic [4:0] sel, input logic [8:0] word, input bit autoinc);
    return {autoinc, 10'd0, sel, 7'd0, word};
  endfunction

  task automatic status(output logic [31:0] value);
    read_ok(A_STATUS, value);
  endtask

  task automatic wait_status(input int bit_index, input bit level, input int limit);
    logic [31:0] value;
    int tries;
    tries = 0;
    forever begin
      status(value);
      if (value[bit_index] == level) begin
        break;
      end
      tries++;
      if (tries > limit) begin
        fail($sformatf("STATUS bit %0d never reached %0d", bit_index, level));
        break;
      end
    end
  endtask

  task automatic clear_flags();
    write_ok(A_STATUS, 32'h0000_1F00);
  endtask

  task automatic both_resets(input int length_ns);
    rst_n = 1'b0;
    apb_presetn = 1'b0;
    #(length_ns);
    rst_n = 1'b1;
    apb_presetn = 1'b1;
    repeat (4) @(posedge apb_pclk);
    #1;
    wait_status(2, 1'b1, 20);
  endtask

  task automatic start(input logic [2:0] command, input logic [4:0] p, input logic [15:0] count, input logic [31:0] seed);
    write_ok(A_CONFIG, {count, 11'd0, p});
    write_ok(A_SEED, seed);
    write_ok(A_CTRL, {29'd0, command});
  endtask

  task automatic start_refused(input logic [2:0] command, input logic [4:0] p, input logic [15:0] count, input logic [31:0] seed);
    write_ok(A_CONFIG, {count, 11'd0, p});
    write_ok(A_SEED, seed);
    write_err(A_CTRL, {29'd0, command});
  endtask

  task automatic stop_and_wait();
    logic [31:0] value;
    write_ok(A_CTRL, 32'd3);
    wait_status(0, 1'b0, 400);
    status(value);
    if (!value[8]) begin
      fail("DONE not set after STOP");
    end
    if ((u_model.unmix_taken != u_model.unmix_done) || u_model.receiving) begin
      fail("run ended with pixels in flight");
    end
  endtask

  // register file
  task automatic test_regs();
    logic [31:0] value;
    read_expect(A_ID, 32'h454D_0108);
    read_expect(A_STATUS, 32'h0000_0004);
    write_ok(A_CONFIG, 32'hABCD_0008);
    read_expect(A_CONFIG, 32'hABCD_0008);
    write_ok(A_CONFIG, 32'hFFFF_FFFF);
    read_expect(A_CONFIG, 32'hFFFF_001F);
    write_ok(A_SEED, 32'h8765_4321);
    read_expect(A_SEED, 32'h8765_4321);
    write_ok(A_WIN_ADDR, 32'hFFFF_FFFF);
    read_expect(A_WIN_ADDR, 32'h801F_01FF);
    write_ok(A_IRQ_ENABLE, 32'hFFFF_FFFF);
    read_expect(A_IRQ_ENABLE, 32'h0000_001F);
    read_expect(A_IRQ_PENDING, 32'd0);
    read_expect(A_CTRL, 32'd0);
    read_expect(A_FRAME_COUNT, 32'd0);

    // PSLVERR cases
    read_err(12'h001);
    read_err(12'h026);
    read_err(12'h028);
    read_err(12'hFFC);
    write_err(12'h002, 32'd1);
    write_err(12'h02C, 32'd1);
    write_err(A_ID, 32'd1);
    write_err(A_FRAME_COUNT, 32'd1);
    write_err(A_CTRL, 32'd5);
    write_err(A_CTRL, 32'd7);
    write_ok(A_CTRL, 32'd0);
    read_expect(A_SEED, 32'h8765_4321);

    // STOP while idle does nothing; LOAD marks the model valid
    write_ok(A_CTRL, 32'd3);
    read_expect(A_STATUS, 32'h0000_0004);
    write_ok(A_CTRL, 32'd4);
    read_expect(A_STATUS, 32'h0000_0006);
    if (u_model.seed_loads != 0 || u_model.reloads != 0) begin
      fail("a command started the engine");
    end
  endtask

  // refused starts, busy accesses and the interrupt
  task automatic test_refuse();
    logic [31:0] value;
    write_ok(A_IRQ_ENABLE, 32'h3);

    start_refused(3'd1, 5'd0, 16'd4, 32'h1);
    read_expect(A_STATUS, 32'h0000_0224);
    if (!apb_irq) begin
      // the interrupt follows the flag one cycle later; the read took two
      fail("no interrupt for a refused start");
    end
    write_ok(A_IRQ_PENDING, 32'h2);
    align();
    if (apb_irq) begin
      fail("interrupt still high after clearing");
    end

    start_refused(3'd1, 5'd17, 16'd4, 32'h1);
    read_expect(A_STATUS, 32'h0000_0224);
    clear_flags();
    start_refused(3'd1, 5'd8, 16'd0, 32'h1);
    read_expect(A_STATUS, 32'h0000_0234);
    clear_flags();
    start_refused(3'd1, 5'd8, 16'd4, 32'h0);
    read_expect(A_STATUS, 32'h0000_0244);
    clear_flags();
    start_refused(3'd2, 5'd8, 16'd4, 32'h1);
    read_expect(A_STATUS, 32'h0000_0254);
    clear_flags();
    // UNMIX ignores count and seed, but P is still checked
    write_ok(A_CTRL, 32'd4);
    start_refused(3'd2, 5'd0, 16'd0, 32'h0);
    read_expect(A_STATUS, 32'h0000_0226);
    clear_flags();
    if (u_model.seed_loads != 0 || u_model.reloads != 0) begin
      fail("a refused start reached the core");
    end

    // accepted start, then everything that busy refuses
    u_model.feed = 1'b0;
    start(3'd1, 5'd2, 16'd3, 32'hCAFE_0001);
    read_expect(A_STATUS, 32'h0000_0005);
    write_err(A_CTRL, 32'd1);
    read_expect(A_STATUS, 32'h0000_0215);
    write_err(A_CTRL, 32'd2);
    write_err(A_CONFIG, 32'h0001_0001);
    write_err(A_SEED, 32'h1);
    write_err(A_WIN_ADDR, 32'h0);
    write_err(A_WIN_DATA, 32'h0);
    read_err(A_WIN_DATA);
    write_err(A_CTRL, 32'd4);
    read_expect(A_CONFIG, {16'd3, 11'd0, 5'd2});
    read_expect(A_SEED, 32'hCAFE_0001);
    if (u_model.last_seed != 32'hCAFE_0001) begin
      fail("seed not loaded");
    end
    clear_flags();
    write_ok(A_IRQ_ENABLE, 32'h1);
    stop_and_wait();
    read_expect(A_STATUS, 32'h0000_0114);
    if (!apb_irq) begin
      fail("no interrupt for DONE");
    end
    clear_flags();
    u_model.feed = 1'b1;
  endtask

  // a whole extraction, unmixing, STOP, then UNMIX with the same model
  task automatic test_extract(input int p, input int count);
    logic [31:0] value;
    int index;
    int flushes;
    u_model.cmd_log.delete();
    u_model.k_log.delete();
    flushes = u_model.flushes;
    start(3'd1, 5'(p), 16'(count), 32'h1234_5678);
    wait_status(1, 1'b1, 2000);
    status(value);
    expect_equal("status in unmixing", value & 32'hFF, 32'h07);
    if (u_model.cmd_log.size() != 2 * p + 1) begin
      fail($sformatf("%0d orthogonalization commands for P = %0d", u_model.cmd_log.size(), p));
    end else begin
      for (index = 0; index < p; index++) begin
        expect_equal("direction command", {u_model.cmd_log[2 * index], u_model.k_log[2 * index]}, {2'd0, 4'(index)});
        expect_equal("QR command", {u_model.cmd_log[2 * index + 1], u_model.k_log[2 * index + 1]}, {2'd1, 4'(index)});
      end
      expect_equal("final command", u_model.cmd_log[2 * p], 2'd2);
    end
    if (u_model.last_seed != 32'h1234_5678) begin
      fail("seed not loaded");
    end
    repeat (30) align();
    if (u_model.unmix_taken == 0) begin
      fail("no pixel unmixed");
    end
    stop_and_wait();
    status(value);
    expect_equal("status after STOP", value & 32'hFF, 32'h06);
    if (u_model.flushes != flushes + 1) begin
      fail("slots not flushed at the end");
    end
    clear_flags();

    // UNMIX with the model just formed
    start(3'd2, 5'(p), 16'd0, 32'd0);
    repeat (30) align();
    stop_and_wait();
    clear_flags();
  endtask

  // errors that end an extraction
  task automatic test_errors();
    logic [31:0] value;

    u_model.no_candidate_pass = 1;
    start(3'd1, 5'd3, 16'd2, 32'h5);
    wait_status(0, 1'b0, 2000);
    read_expect(A_STATUS, 32'h0000_0564);
    clear_flags();
    u_model.no_candidate_pass = -1;

    u_model.rank_error_k = 0;
    start(3'd1, 5'd3, 16'd2, 32'h5);
    wait_status(0, 1'b0, 2000);
    read_expect(A_STATUS, 32'h0000_0564);
    clear_flags();
    u_model.rank_error_k = -1;

    // a bad pixel in training
    u_model.bad_pixel_at = u_model.pixel_index + 3;
    start(3'd1, 5'd3, 16'd2, 32'h5);
    wait_status(0, 1'b0, 2000);
    read_expect(A_STATUS, 32'h0000_0974);
    read_expect(A_FRAME_COUNT, 32'd1);
    clear_flags();

    // a bad pixel in unmixing sends nothing and the run goes on
    write_ok(A_CTRL, 32'd4);
    start(3'd2, 5'd3, 16'd2, 32'h5);
    u_model.bad_pixel_at = u_model.pixel_index + 4;
    repeat (60) align();
    read_expect(A_STATUS, 32'h0000_0807);
    read_expect(A_FRAME_COUNT, 32'd2);
    stop_and_wait();
    clear_flags();
  endtask

  // STATUS read back to back until BUSY falls; that first read must already
  // show DONE, the error flag and ERR_CODE of the run
  task automatic poll_end(input string what, input logic [31:0] mask, input logic [31:0] wanted);
    logic [31:0] value;
    int tries;
    tries = 0;
    forever begin
      status(value);
      if (!value[0]) begin
        break;
      end
      tries++;
      if (tries > 4000) begin
        fail($sformatf("%s: BUSY never fell", what));
        return;
      end
    end
    expect_equal($sformatf("%s: first STATUS with BUSY 0", what), value & mask, wanted);
    status(value);
    expect_equal($sformatf("%s: next STATUS", what), value & mask, wanted);
    clear_flags();
  endtask

  // Ends runs in every way at many phases of the APB clock: STOP in unmixing
  // and in training, a rank error from an empty pass and from QR, a framing
  // error in training, and a core reset.
  task automatic test_run_end(input int rounds);
    logic [31:0] value;
    int round;
    int hold;
    for (round = 0; round < rounds; round++) begin
      // STOP while unmixing
      write_ok(A_CTRL, 32'd4);
      start(3'd2, 5'd3, 16'd0, 32'd0);
      repeat ($urandom_range(40, 5)) align();
      write_ok(A_CTRL, 32'd3);
      repeat ($urandom_range(1)) align();
      poll_end("STOP in unmixing", 32'hFFFF_FFFF, 32'h0000_0106);

      // STOP in a training pass
      u_model.feed = 1'b0;
      start(3'd1, 5'd3, 16'd2, 32'h5);
      repeat ($urandom_range(20, 2)) align();
      write_ok(A_CTRL, 32'd3);
      repeat ($urandom_range(1)) align();
      poll_end("STOP in training", 32'hFFFF_FFFF, 32'h0000_0104);
      u_model.feed = 1'b1;

      // rank error from an empty pass
      u_model.no_candidate_pass = u_model.passes + $urandom_range(2);
      start(3'd1, 5'd3, 16'd2, 32'h5);
      repeat ($urandom_range(1)) align();
      poll_end("rank error from an empty pass", 32'hFFFF_FFFF, 32'h0000_0564);
      u_model.no_candidate_pass = -1;

      // rank error from QR
      u_model.rank_error_k = $urandom_range(2);
      start(3'd1, 5'd3, 16'd2, 32'h5);
      repeat ($urandom_range(1)) align();
      poll_end("rank error from QR", 32'hFFFF_FFFF, 32'h0000_0564);
      u_model.rank_error_k = -1;

      // framing error in a training pass
      u_model.bad_pixel_at = u_model.pixel_index + $urandom_range(5);
      start(3'd1, 5'd3, 16'd2, 32'h5);
      repeat ($urandom_range(1)) align();
      poll_end("framing error in training", 32'hFFFF_FFFF, 32'h0000_0974);
      u_model.bad_pixel_at = -1;

      // core reset while unmixing; READY may be back by the time BUSY falls
      write_ok(A_CTRL, 32'd4);
      start(3'd2, 5'd3, 16'd0, 32'd0);
      repeat ($urandom_range(20, 5)) align();
      hold = $urandom_range(2499);
      fork
        begin
          #(hold * 10ps);
          rst_n = 1'b0;
          #(CORE_RESET_NS * 1ns);
          rst_n = 1'b1;
        end
        poll_end("core reset", 32'hFFFF_FFFB, 32'h0000_1100);
      join
      wait_status(2, 1'b1, 20);
      clear_flags();
    end
  endtask

  // window round trip through every memory
  logic [4:0] selects[16] = '{5'd0, 5'd1, 5'd2, 5'd3, 5'd4, 5'd5, 5'd6, 5'd7,
                              5'd16, 5'd17, 5'd18, 5'd19, 5'd20, 5'd21, 5'd22, 5'd23};

  task automatic test_window();
    logic [31:0] value;
    logic [31:0] wanted;
    int index;
    int word;
    int writes;
    writes = u_model.window_writes;

    for (index = 0; index < 16; index++) begin
      write_ok(A_WIN_ADDR, win_addr_value(selects[index], 9'd250, 1'b1));
      for (word = 0; word < 4; word++) begin
        write_ok(A_WIN_DATA, {3'(index), 13'(word), 16'hA5C3 ^ 16'(index * 4 + word)});
      end
      read_expect(A_WIN_ADDR, win_addr_value(selects[index], 9'd254, 1'b1));
    end
    if (u_model.window_writes != writes + 64) begin
      fail($sformatf("%0d window writes for 64", u_model.window_writes - writes));
    end

    for (index = 0; index < 16; index++) begin
      write_ok(A_WIN_ADDR, win_addr_value(selects[index], 9'd250, 1'b1));
      for (word = 0; word < 4; word++) begin
        wanted = {3'(index), 13'(word), 16'hA5C3 ^ 16'(index * 4 + word)};
        if (selects[index] < 5'd8) begin
          wanted[31:16] = 16'd0;
        end
        read_ok(A_WIN_DATA, value);
        expect_equal($sformatf("window read of select %0d word %0d", selects[index], 250 + word), value, wanted);
      end
    end

    // no auto-increment
    write_ok(A_WIN_ADDR, win_addr_value(5'd23, 9'd511, 1'b0));
    write_ok(A_WIN_DATA, 32'h1111_2222);
    read_expect(A_WIN_DATA, 32'h1111_2222);
    read_expect(A_WIN_ADDR, win_addr_value(5'd23, 9'd511, 1'b0));
    write_ok(A_WIN_ADDR, win_addr_value(5'd17, 9'd511, 1'b1));
    write_ok(A_WIN_DATA, 32'h3333_4444);
    read_expect(A_WIN_ADDR, win_addr_value(5'd17, 9'd0, 1'b1));

    // selects and words out of range
    for (index = 8; index < 16; index++) begin
      write_ok(A_WIN_ADDR, win_addr_value(5'(index), 9'd0, 1'b1));
      write_err(A_WIN_DATA, 32'd0);
      read_err(A_WIN_DATA);
    end
    for (index = 24; index < 32; index++) begin
      write_ok(A_WIN_ADDR, win_addr_value(5'(index), 9'd0, 1'b1));
      read_err(A_WIN_DATA);
    end
    write_ok(A_WIN_ADDR, win_addr_value(5'd3, 9'd256, 1'b1));
    write_err(A_WIN_DATA, 32'd0);
    read_expect(A_WIN_ADDR, win_addr_value(5'd3, 9'd256, 1'b1));
    write_ok(A_WIN_ADDR, win_addr_value(5'd16, 9'd300, 1'b1));
    read_err(A_WIN_DATA);

    // which writes clear MODEL_VALID
    for (index = 0; index < 16; index++) begin
      write_ok(A_CTRL, 32'd4);
      write_ok(A_WIN_ADDR, win_addr_value(selects[index], 9'd5, 1'b0));
      write_ok(A_WIN_DATA, 32'h0);
      status(value);
      wanted = ((selects[index] < 5'd8) || (selects[index] == 5'd23)) ? 32'd0 : 32'd1;
      expect_equal($sformatf("MODEL_VALID after a write to select %0d", selects[index]), 32'(value[1]), wanted);
    end
    $display("window wait states: %0d to %0d", min_waits, max_waits);
  endtask

  // Sweeps a reset across one access that needs the core. The access is a
  // window write (kind 0), a window read (1) or a START (2), and the reset
  // hits the core (0), the APB side (1) or both (2).
  task automatic sweep(input int which, input int kind, input int length_ns, input int steps, input int step_ps);
    logic [31:0] value;
    logic [31:0] old_word;
    bit error;
    int offset;
    int writes;
    int strobes;
    int seeds;
    int refused;
    int done_once;
    refused = 0;
    done_once = 0;
    for (offset = 0; offset < steps; offset++) begin
      // known state: a valid model and a known word
      write_ok(A_CTRL, 32'd4);
      write_ok(A_WIN_ADDR, win_addr_value(5'd17, 9'(offset), 1'b0));
      old_word = 32'hB000_0000 + offset;
      write_ok(A_WIN_DATA, old_word);
      write_ok(A_CONFIG, {16'd2, 11'd0, 5'd2});
      write_ok(A_SEED, 32'h77);
      clear_flags();
      writes = u_model.window_writes;
      strobes = u_model.window_strobes;
      seeds = u_model.seed_loads;
      u_model.feed = 1'b0;

      fork
        begin
          if (kind == 0) begin
            transfer(1'b1, A_WIN_DATA, 32'hC000_0000 + offset, value, error);
          end else if (kind == 1) begin
            transfer(1'b0, A_WIN_DATA, 32'd0, value, error);
          end else begin
            transfer(1'b1, A_CTRL, 32'd1, value, error);
          end
        end
        begin
          #(offset * step_ps * 1ps);
          if (which != 1) begin
            rst_n = 1'b0;
          end
          if (which != 0) begin
            apb_presetn = 1'b0;
          end
          #(length_ns * 1ns);
          rst_n = 1'b1;
          apb_presetn = 1'b1;
        end
      join

      if (which != 0) begin
        // APB reset ended: registers at reset values, core accesses refused
        // until READY
        if (!apb_rst_n) begin
          repeat (3) @(posedge apb_pclk);
          #1;
        end
      end
      repeat (8) align();
      wait_status(2, 1'b1, 20);

      // what the access did, at most once
      refused += error;
      done_once += (kind == 2) ? (u_model.seed_loads - seeds) : (u_model.window_strobes - strobes);
      if (kind == 0) begin
        if (u_model.window_writes - writes > 1) begin
          fail($sformatf("offset %0d: window write replayed", offset));
        end
        if (!error && (u_model.window_writes - writes != 1)) begin
          fail($sformatf("offset %0d: window write acknowledged but not done", offset));
        end
      end
      if (u_model.window_strobes - strobes > 1) begin
        fail($sformatf("offset %0d: %0d window strobes for one access", offset, u_model.window_strobes - strobes));
      end
      if (u_model.seed_loads - seeds > 1) begin
        fail($sformatf("offset %0d: START replayed", offset));
      end
      if ((kind == 2) && !error && (u_model.seed_loads - seeds != 1)) begin
        fail($sformatf("offset %0d: START acknowledged but not done", offset));
      end
      if ((u_model.seed_loads != seeds)
          && ({u_model.last_p, u_model.last_count, u_model.last_seed} != {5'd2, 16'd2, 32'h77})) begin
        fail($sformatf("offset %0d: START took P %0d, count %0d, seed 0x%08h", offset,
                       u_model.last_p, u_model.last_count, u_model.last_seed));
      end

      // state after the reset
      status(value);
      if (which == 0) begin
        if (!value[12]) begin
          fail($sformatf("offset %0d: CORE_RESET not set", offset));
        end
      end else begin
        expect_equal($sformatf("offset %0d: flags after an APB reset", offset), value & 32'h1F00, 32'h0);
        read_expect(A_CONFIG, 32'd0);
        read_expect(A_WIN_ADDR, 32'd0);
      end
      if (which != 1) begin
        if (value[1:0] != 2'b00 || core_running) begin
          fail($sformatf("offset %0d: engine busy or model valid after a core reset", offset));
        end
      end else if (value[0] != core_running) begin
        fail($sformatf("offset %0d: BUSY %0d while the core runs %0d", offset, value[0], core_running));
      end
      if (core_running) begin
        stop_and_wait();
      end
      if (kind == 0) begin
        write_ok(A_WIN_ADDR, win_addr_value(5'd17, 9'(offset), 1'b0));
        read_ok(A_WIN_DATA, value);
        if ((value !== old_word) && (value !== 32'hC000_0000 + offset)) begin
          fail($sformatf("offset %0d: word is 0x%08h", offset, value));
        end
      end
    end
    u_model.feed = 1'b1;
    $display("reset %0d across access %0d: %0d offsets, %0d ended with PSLVERR, %0d took effect",
             which, kind, steps, refused, done_once);
  endtask

  // accesses right after each reset
  task automatic apb_reset_pulse();
    align();
    apb_presetn = 1'b0;
    #(APB_RESET_NS * 1ns);
    apb_presetn = 1'b1;
    // released 1 ns after an edge; the next setup is sampled at the third edge
    @(posedge apb_pclk);
    #1;
    @(posedge apb_pclk);
    #1;
  endtask

  task automatic test_first_access();
    logic [31:0] value;
    bit error;

    // core reset: the next two APB edges refuse
    write_ok(A_CTRL, 32'd4);
    rst_n = 1'b0;
    #(CORE_RESET_NS * 1ns);
    @(posedge apb_pclk);
    #1;
    rst_n = 1'b1;
    #2;
    transfer(1'b0, A_WIN_DATA, 32'd0, value, error);
    if (!error) begin
      fail("window read set up at the first edge after a core reset was served");
    end
    read_expect(A_ID, 32'h454D_0108);
    wait_status(2, 1'b1, 10);
    status(value);
    expect_equal("status after a core reset", value & 32'h1006, 32'h1004);
    clear_flags();

    // APB reset: BUSY at the third edge
    apb_reset_pulse();
    transfer(1'b0, A_STATUS, 32'd0, value, error);
    if (error || (value != 32'h0000_0001)) begin
      fail($sformatf("status set up at the third edge: 0x%08h, error %0d", value, error));
    end
    read_expect(A_STATUS, 32'h0000_0004);

    // configuration write at the third edge
    apb_reset_pulse();
    transfer(1'b1, A_CONFIG, 32'h0002_0002, value, error);
    if (!error) begin
      fail("configuration write set up at the third edge was taken");
    end
    read_expect(A_CONFIG, 32'h0);

    // core access at the third edge, then at the fifth
    apb_reset_pulse();
    transfer(1'b0, A_WIN_DATA, 32'd0, value, error);
    if (!error) begin
      fail("window read set up at the third edge was served");
    end
    transfer(1'b0, A_WIN_DATA, 32'd0, value, error);
    if (error) begin
      fail("window read set up at the fifth edge was refused");
    end
    read_expect(A_STATUS, 32'h0000_0004);
  endtask

  // an APB reset leaves a running engine alone
  task automatic test_apb_reset_running();
    logic [31:0] value;
    bit stopped;
    write_ok(A_CTRL, 32'd4);
    start(3'd2, 5'd4, 16'd0, 32'd0);
    repeat (20) align();
    stopped = 1'b0;
    fork
      begin
        apb_presetn = 1'b0;
        #(APB_RESET_NS * 1ns);
        apb_presetn = 1'b1;
      end
      begin
        repeat (40) begin
          @(posedge clk);
          if (!core_running || !intake_en) begin
            stopped = 1'b1;
          end
        end
      end
    join
    if (stopped) begin
      fail("an APB reset disturbed the running engine");
    end
    repeat (8) align();
    status(value);
    expect_equal("status after an APB reset while running", value & 32'h1F07, 32'h0007);
    write_err(A_CONFIG, 32'h0001_0003);
    stop_and_wait();
  endtask

  // A rank error met before an APB reset shows no edge afterwards, so the
  // run ends with DONE alone and ERR_CODE 0
  task automatic test_apb_reset_error();
    clear_flags();
    u_model.no_candidate_pass = u_model.passes;
    start(3'd1, 5'd3, 16'd2, 32'h5);
    wait (core_rank_err === 1'b1);
    @(posedge clk);
    u_model.hold_busy = 120;
    apb_presetn = 1'b0;
    #(APB_RESET_NS * 1ns);
    apb_presetn = 1'b1;
    repeat (8) align();
    wait_status(2, 1'b1, 20);
    if (!core_running) begin
      fail("the run ended before the APB side had settled");
    end
    poll_end("rank error before an APB reset", 32'hFFFF_FFFF, 32'h0000_0104);
    u_model.no_candidate_pass = -1;
  endtask

  // scan group clocks in test mode
  int grp_pulses[4] = '{0, 0, 0, 0};
  int grp_last[4] = '{-1, -1, -1, -1};
  int clk_count = 0;
  int order_errors = 0;
  int expected_group = 0;
  bit scan_check = 1'b0;

  always @(posedge clk) begin
    clk_count <= clk_count + 1;
  end

  for (genvar group = 0; group < 4; group++) begin : g_watch
    always @(posedge clk_grp[group]) begin
      if (scan_check) begin
        grp_pulses[group]++;
        if (group != expected_group) begin
          order_errors++;
          $display("FAIL %0t: group %0d pulsed, expected %0d", $time, group, expected_group);
        end
        if ((grp_last[group] >= 0) && (clk_count - grp_last[group] != 4)) begin
          order_errors++;
          $display("FAIL %0t: group %0d pulsed after %0d periods", $time, group, clk_count - grp_last[group]);
        end
        grp_last[group] = clk_count;
        expected_group = (group + 1) % 4;
      end
    end
  end

  task automatic test_scan();
    int index;
    logic phase_before;
    // functional mode: every group on every edge, scan outputs quiet
    for (index = 0; index < 8; index++) begin
      @(posedge clk);
      #0.1;
      if (clk_grp !== 4'hF) begin
        fail($sformatf("group clocks 0b%04b in functional mode", clk_grp));
      end
      @(negedge clk);
      #0.1;
      if (clk_grp !== 4'h0) begin
        fail("group clocks high in the low phase of clk");
      end
    end
    #1;
    if (scan_phase || test_en) begin
      fail("scan_phase or test_en high in functional mode");
    end

    // test mode entered with the clocks running is not what the tester does,
    // so reset in test mode and watch the rounds from release
    test_mode = 1'b1;
    scan_en = 1'b1;
    rst_n = 1'b0;
    #30;
    @(negedge clk);
    if (core_rst_n || apb_rst_n) begin
      fail("resets not bypassed to rst_n in test mode");
    end
    if (apb_clk !== clk_grp[0]) begin
      fail("APB clock is not group 0's clock in test mode");
    end
    rst_n = 1'b1;
    scan_check = 1'b1;
    expected_group = 0;
    @(posedge clk);
    #1;
    if (scan_phase !== 1'b1) begin
      fail("scan_phase did not rise at the first group 0 pulse");
    end
    for (index = 0; index < 40; index++) begin
      phase_before = scan_phase;
      @(posedge clk);
      #1;
      if ((index % 4 == 3) && (scan_phase == phase_before)) begin
        fail("scan_phase missed a group 0 pulse");
      end
      if ((index % 4 != 3) && (scan_phase != phase_before)) begin
        fail("scan_phase moved without a group 0 pulse");
      end
    end
    if (!test_en) begin
      fail("registered scan enable not set");
    end
    scan_en = 1'b0;
    repeat (4) @(posedge clk);
    #1;
    if (test_en) begin
      fail("registered scan enable not cleared");
    end
    scan_check = 1'b0;
    if (order_errors != 0) begin
      fail("group clocks out of order");
    end
    for (index = 0; index < 4; index++) begin
      if (grp_pulses[index] < 10) begin
        fail($sformatf("group %0d pulsed %0d times", index, grp_pulses[index]));
      end
    end
    test_mode = 1'b0;
    repeat (4) @(posedge clk);
    #1;
    if (scan_phase || test_en) begin
      fail("scan_phase or test_en high after leaving test mode");
    end
  endtask

  // watchdog
  initial begin
    #20ms;
    $display("FAIL: watchdog");
    $finish;
  end

  string test_name;
  int reset_ns;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "regs";
    end
    if (!$value$plusargs("reset_ns=%d", reset_ns)) begin
      reset_ns = 0;
    end
    $display("test %s, APB clock phase %0.2f ns", test_name, apb_phase);
    #7;
    both_resets(CORE_RESET_NS);

    if (test_name == "regs") begin
      test_regs();
    end else if (test_name == "refuse") begin
      test_refuse();
    end else if (test_name == "extract") begin
      test_extract(3, 4);
      test_extract(1, 1);
      test_extract(16, 2);
    end else if (test_name == "errors") begin
      test_errors();
    end else if (test_name == "run_end") begin
      test_run_end(16);
    end else if (test_name == "window") begin
      test_window();
    end else if (test_name == "core_reset") begin
      sweep(0, 0, (reset_ns != 0) ? reset_ns : CORE_RESET_NS, 110, 2500);
      sweep(0, 1, CORE_RESET_NS, 40, 7000);
      sweep(0, 2, CORE_RESET_NS, 40, 7000);
      // edge counts hold for a synchronizer that never goes metastable
      if (!$test$plusargs("metastable")) begin
        test_first_access();
      end
    end else if (test_name == "apb_reset") begin
      sweep(1, 0, (reset_ns != 0) ? reset_ns : APB_RESET_NS, 110, 2500);
      sweep(1, 1, APB_RESET_NS, 40, 7000);
      sweep(1, 2, APB_RESET_NS, 40, 7000);
      test_apb_reset_running();
      // the random synchronizer can take even a long-stable level one edge
      // late as it fills after the reset, which a real flop does not
      if (!$test$plusargs("metastable")) begin
        test_apb_reset_error();
      end
    end else if (test_name == "both_resets") begin
      sweep(2, 0, CORE_RESET_NS, 110, 2500);
      sweep(2, 2, CORE_RESET_NS, 40, 7000);
    end else if (test_name == "scan") begin
      test_scan();
    end else begin
      fail("unknown test");
    end

    if (u_model.errors != 0) begin
      fail($sformatf("%0d errors seen by the stand-in", u_model.errors));
    end
    if (failures == 0) begin
      $display("PASS %s", test_name);
    end else begin
      $display("FAILED %s: %0d failures", test_name, failures);
    end
    $finish;
  end

endmodule
