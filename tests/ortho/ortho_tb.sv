// Unit bench for emu_ortho: every command of an extraction against the
// model's memory images (tests/ortho/gen.py), word by word
`timescale 1ns/1ps
module ortho_tb #(
  parameter int LANES = 8
);

  import emu_ortho_pkg::*;

  localparam int IMAGE_WORDS = 512 + 1024 + 2048 + 256 * LANES;
  localparam int MAX_COMMANDS = 33;
  localparam int ENDM_BASE = 512;
  localparam int BASIS_BASE = 1536;
  localparam int BANK_BASE = 3584;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        test_en = 1'b0;
  logic [4:0]  cfg_p = '0;
  logic        cmd_valid = 1'b0;
  logic [1:0]  cmd = '0;
  logic [3:0]  cmd_k = '0;
  logic [1:0]  cand_slot = '0;
  logic        done;
  logic        rank_err;
  logic        lfsr_step;
  logic [15:0] lfsr_value;
  logic        pix_rd_en;
  logic [7:0]  pix_rd_addr;
  logic [31:0] pix_rd_data;
  logic        bank_en;
  logic [3:0]  bank_sel;
  logic [7:0]  bank_addr;
  logic [15:0] bank_wdata;
  logic        gram_rd_en = 1'b0;
  logic [8:0]  gram_rd_addr = '0;
  logic [31:0] gram_rd_data;
  logic        win_en = 1'b0;
  logic        win_we = 1'b0;
  logic [2:0]  win_mem = '0;
  logic [8:0]  win_addr = '0;
  logic        win_hi = 1'b0;
  logic [31:0] win_wdata = '0;
  logic [31:0] win_rdata;

  emu_ortho #(.LANES(LANES)) dut (.*);

  always #4.235 clk = ~clk;

  // vectors
  logic [31:0] meta [4];
  logic [31:0] commands [MAX_COMMANDS];
  logic [31:0] pixels [MAX_COMMANDS * 64];
  logic [31:0] images [MAX_COMMANDS * IMAGE_WORDS];

  int          errors = 0;
  int          cycle = 0;
  string       case_dir;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(input string what);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, what);
    if (errors > 30) begin
      $fatal(1, "too many errors");
    end
  endtask

  // LFSR of the extreme tracker: 16 steps at each lfsr_step
  logic [31:0] lfsr;

  function automatic logic [31:0] advance(input logic [31:0] state);
    logic [31:0] next;
    next = state;
    for (int step = 0; step < 16; step++) begin
      next = {1'b0, next[31:1]} ^ (next[0] ? 32'h80200003 : 32'd0);
    end
    return next;
  endfunction

  assign lfsr_value = lfsr[15:0];

  always @(posedge clk) begin
    if (lfsr_step) begin
      lfsr <= advance(lfsr);
    end
  end

  // pixel buffer read port, two cycles
  logic [31:0] pixbuf [256];
  logic [31:0] pix_stage;

  always @(posedge clk) begin
    if (pix_rd_en) begin
      pix_stage <= pixbuf[pix_rd_addr];
    end
    pix_rd_data <= pix_stage;
  end

  // banks behind the projection array
  logic [15:0] banks [LANES][256];

  always @(posedge clk) begin
    if (bank_en) begin
      if (bank_sel >= 4'(LANES)) begin
        fail($sformatf("bank select %0d", bank_sel));
      end else begin
        banks[bank_sel][bank_addr] <= bank_wdata;
      end
    end
  end

  // the unit must never read the pixel buffer outside QR
  logic qr_running = 1'b0;

  always @(posedge clk) begin
    if (pix_rd_en && !qr_running) begin
      fail("pixel read outside QR");
    end
  end

  // window access, one word a cycle; read data two cycles later
  task automatic window_write(input logic [2:0] mem, input logic hi, input int address, input logic [31:0] data);
    @(negedge clk);
    win_en = 1'b1;
    win_we = 1'b1;
    win_mem = mem;
    win_hi = hi;
    win_addr = 9'(address);
    win_wdata = data;
    @(negedge clk);
    win_en = 1'b0;
    win_we = 1'b0;
  endtask

  task automatic clear_memories();
    for (int address = 0; address < 512; address++) begin
      window_write(WIN_GRAM, 1'b0, address, 32'd0);
      window_write(WIN_ENDM0, 1'b0, address, 32'd0);
      window_write(WIN_ENDM1, 1'b0, address, 32'd0);
      window_write(WIN_BASIS0, 1'b0, address, 32'd0);
      window_write(WIN_BASIS0, 1'b1, address, 32'd0);
      window_write(WIN_BASIS1, 1'b0, address, 32'd0);
      window_write(WIN_BASIS1, 1'b1, address, 32'd0);
    end
    for (int bank = 0; bank < LANES; bank++) begin
      for (int address = 0; address < 256; address++) begin
        banks[bank][address] = '0;
      end
    end
  endtask

  // read a whole memory through the window and compare it with the image
  task automatic window_compare(input logic [2:0] mem, input logic hi, input int image_base,
                                input int stride, input int command, input string name);
    logic [31:0] expected [512];
    for (int address = 0; address < 512; address++) begin
      expected[address] = images[command * IMAGE_WORDS + image_base + stride * address];
    end
    for (int address = 0; address < 514; address++) begin
      @(negedge clk);
      if (address >= 2) begin
        if (win_rdata !== expected[address - 2]) begin
          fail($sformatf("command %0d %s word %0d: %08x, model %08x", command, name, address - 2,
                         win_rdata, expected[address - 2]));
        end
      end
      win_en = (address < 512);
      win_we = 1'b0;
      win_mem = mem;
      win_hi = hi;
      win_addr = 9'(address);
    end
    @(negedge clk);
    win_en = 1'b0;
  endtask

  task automatic compare_all(input int command);
    window_compare(WIN_GRAM, 1'b0, 0, 1, command, "gram");
    window_compare(WIN_ENDM0, 1'b0, ENDM_BASE, 1, command, "endm0");
    window_compare(WIN_ENDM1, 1'b0, ENDM_BASE + 512, 1, command, "endm1");
    window_compare(WIN_BASIS0, 1'b0, BASIS_BASE, 2, command, "basis0 low");
    window_compare(WIN_BASIS0, 1'b1, BASIS_BASE + 1, 2, command, "basis0 high");
    window_compare(WIN_BASIS1, 1'b0, BASIS_BASE + 1024, 2, command, "basis1 low");
    window_compare(WIN_BASIS1, 1'b1, BASIS_BASE + 1025, 2, command, "basis1 high");
    for (int bank = 0; bank < LANES; bank++) begin
      for (int address = 0; address < 256; address++) begin
        if (32'(banks[bank][address]) !== images[command * IMAGE_WORDS + BANK_BASE + 256 * bank + address]) begin
          fail($sformatf("command %0d bank %0d word %0d: %04x, model %04x", command, bank, address,
                         banks[bank][address], images[command * IMAGE_WORDS + BANK_BASE + 256 * bank + address]));
        end
      end
    end
  endtask

  // Gram reads of the active-set unit while idle
  task automatic gram_port_compare(input int command);
    for (int address = 0; address < 514; address++) begin
      @(negedge clk);
      if (address >= 2) begin
        if (gram_rd_data !== images[command * IMAGE_WORDS + address - 2]) begin
          fail($sformatf("Gram read port word %0d: %08x, model %08x", address - 2, gram_rd_data,
                         images[command * IMAGE_WORDS + address - 2]));
        end
      end
      gram_rd_en = (address < 512);
      gram_rd_addr = 9'(address);
    end
    @(negedge clk);
    gram_rd_en = 1'b0;
  endtask

  // one command and its done
  int command_cycles [3];
  int command_count [3];
  int longest [3];

  task automatic run_command(input int index);
    logic [31:0] word;
    int start;
    int taken;
    word = commands[index];
    if (word[1:0] == CMD_QR) begin
      for (int m = 0; m < 64; m++) begin
        pixbuf[64 * word[9:8] + m] = pixels[64 * index + m];
      end
      qr_running = 1'b1;
    end
    @(negedge clk);
    cmd_valid = 1'b1;
    cmd = word[1:0];
    cmd_k = word[7:4];
    cand_slot = word[9:8];
    start = cycle;
    @(negedge clk);
    cmd_valid = 1'b0;
    // a window read in the middle of a command, which the unit must flag
    if ($test$plusargs("window_while_busy")) begin
      repeat (20) @(negedge clk);
      win_en = 1'b1;
      win_mem = WIN_GRAM;
      @(negedge clk);
      win_en = 1'b0;
    end
    while (!done) begin
      @(negedge clk);
      if (cycle - start > 400000) begin
        $fatal(1, "no done for command %0d", index);
      end
    end
    taken = cycle - start;
    if ($test$plusargs("debug")) begin
      $display("debug m %08x y %08x t %08x h %0d s %0d msb %0d", dut.u_dp.reg_m, dut.u_dp.reg_y, dut.u_dp.reg_t,
               dut.u_seq.half_exp, dut.u_seq.scale, dut.u_dp.sum_msb);
    end
    command_cycles[word[1:0]] += taken;
    command_count[word[1:0]] += 1;
    if (taken > longest[word[1:0]]) begin
      longest[word[1:0]] = taken;
    end
    if (rank_err !== word[12]) begin
      fail($sformatf("command %0d rank_err %0d, model %0d", index, rank_err, word[12]));
    end
    @(negedge clk);
    if (done) begin
      fail("done longer than one cycle");
    end
    qr_running = 1'b0;
  endtask

  initial begin
    int count;
    int total;
    if (!$value$plusargs("case=%s", case_dir)) begin
      $fatal(1, "no +case=FOLDER");
    end
    $readmemh({case_dir, "/meta.hex"}, meta);
    count = int'(meta[2]);
    if (meta[3] != 32'(LANES)) begin
      $fatal(1, "case %s is for LANES = %0d, the bench has %0d", case_dir, meta[3], LANES);
    end
    $readmemh({case_dir, "/cmds.hex"}, commands, 0, count - 1);
    $readmemh({case_dir, "/pixels.hex"}, pixels, 0, 64 * count - 1);
    $readmemh({case_dir, "/images.hex"}, images, 0, IMAGE_WORDS * count - 1);
    for (int c = 0; c < 3; c++) begin
      command_cycles[c] = 0;
      command_count[c] = 0;
      longest[c] = 0;
    end

    cfg_p = meta[0][4:0];
    lfsr = meta[1];
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);

    clear_memories();

    total = cycle;
    for (int index = 0; index < count; index++) begin
      run_command(index);
      compare_all(index);
    end
    gram_port_compare(count - 1);

    $display("case %s LANES=%0d P=%0d: %0d commands", case_dir, LANES, cfg_p, count);
    $display("cycles DIR %0d (longest %0d), QR %0d (longest %0d), FINAL %0d", command_cycles[0], longest[0],
             command_cycles[1], longest[1], command_cycles[2]);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
