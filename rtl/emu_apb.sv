// APB register file of the engine.
// Every transfer is decided at its setup phase. Register accesses end in the
// first access cycle; commands and the SRAM window raise a toggle request
// towards the core with their data held, and end when the core's answer has
// crossed back and READY has held for one more cycle. That extra cycle
// catches an answer forged by a core reset, whose READY drop can arrive one
// cycle after the answer toggle.
module emu_apb
  import emu_ctrl_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_ready,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        apb_irq,

  output logic        reg_req,
  output logic [2:0]  reg_cmd,
  output logic [4:0]  reg_p,
  output logic [15:0] reg_train_count,
  output logic [31:0] reg_seed,
  output logic [4:0]  reg_win_sel,
  output logic [8:0]  reg_win_word,
  output logic [31:0] reg_win_data,

  input  logic        core_ack,
  input  logic [31:0] core_rdata,
  input  logic        core_running,
  input  logic        core_model_valid,
  input  logic        core_rank_err,
  input  logic        core_train_err,
  input  logic [7:0]  core_frame_gray
);

  localparam logic [9:0] ADDR_ID = 10'd0;
  localparam logic [9:0] ADDR_CTRL = 10'd1;
  localparam logic [9:0] ADDR_CONFIG = 10'd2;
  localparam logic [9:0] ADDR_SEED = 10'd3;
  localparam logic [9:0] ADDR_STATUS = 10'd4;
  localparam logic [9:0] ADDR_IRQ_ENABLE = 10'd5;
  localparam logic [9:0] ADDR_IRQ_PENDING = 10'd6;
  localparam logic [9:0] ADDR_FRAME_COUNT = 10'd7;
  localparam logic [9:0] ADDR_WIN_ADDR = 10'd8;
  localparam logic [9:0] ADDR_WIN_DATA = 10'd9;

  localparam logic [2:0] CMD_NONE = 3'd0;
  localparam logic [2:0] CMD_EXTRACT = 3'd1;
  localparam logic [2:0] CMD_UNMIX = 3'd2;
  localparam logic [2:0] CMD_STOP = 3'd3;
  localparam logic [2:0] CMD_LOAD = 3'd4;

  localparam logic [3:0] ERR_BUSY = 4'd1;
  localparam logic [3:0] ERR_P = 4'd2;
  localparam logic [3:0] ERR_COUNT = 4'd3;
  localparam logic [3:0] ERR_SEED = 4'd4;
  localparam logic [3:0] ERR_MODEL = 4'd5;
  localparam logic [3:0] ERR_RANK = 4'd6;
  localparam logic [3:0] ERR_FRAME = 4'd7;

  // flag bits, as STATUS[12:8] and IRQ_PENDING[4:0]
  localparam int FLAG_DONE = 0;
  localparam int FLAG_REFUSED = 1;
  localparam int FLAG_RANK = 2;
  localparam int FLAG_FRAME = 3;
  localparam int FLAG_CORE_RESET = 4;

  logic        ack_sync;
  logic        running_sync;
  logic        model_sync;
  logic        rank_sync;
  logic        train_sync;
  logic [7:0]  frame_sync;

  logic [1:0]  settle;
  logic        settled;
  logic        busy_core;
  logic        busy;

  logic        wait_core;
  logic        launch;
  logic        answered;
  logic        pready_q;
  logic        pslverr_q;
  logic        irq_q;
  logic        win_autoinc;
  logic [4:0]  irq_enable;
  logic [4:0]  flags;
  logic [4:0]  flag_set;
  logic [4:0]  flag_clear;
  logic [3:0]  err_code;

  logic        busy_prev;
  logic        run_end;
  logic [1:0]  end_wait;
  logic        end_event;
  logic        rank_prev;
  logic        train_prev;
  logic        rank_edge;
  logic        train_edge;
  logic        rank_seen;
  logic        train_seen;
  logic        ready_prev;
  logic [7:0]  frame_prev;
  logic        frame_changed;
  logic [7:0]  frame_count;

  logic        setup;
  logic        access;
  logic        take;
  logic [9:0]  index;
  logic        win_ok;
  logic        start_pending;
  logic        window_pending;

  logic        decide_error;
  logic        decide_launch;
  logic [2:0]  decide_cmd;
  logic        decide_refuse;
  logic [3:0]  decide_code;
  logic [31:0] read_value;
  logic        write_ok;

  // core levels
  emu_sync2 u_ack_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (core_ack),
    .q    (ack_sync)
  );

  emu_sync2 u_running_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (core_running),
    .q    (running_sync)
  );

  emu_sync2 u_model_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (core_model_valid),
    .q    (model_sync)
  );

  emu_sync2 u_rank_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (core_rank_err),
    .q    (rank_sync)
  );

  emu_sync2 u_train_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (core_train_err),
    .q    (train_sync)
  );

  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_frame_sync
    emu_sync2 u_sync (
      .clk  (clk),
      .rst_n(rst_n),
      .d    (core_frame_gray[bit_index]),
      .q    (frame_sync[bit_index])
    );
  end

  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_frame_count
    assign frame_count[bit_index] = ^frame_sync[7:bit_index];
  end

  // The synchronizers hold reset values for two cycles after an APB reset.
  // BUSY reads 1 until they have filled, and edges are judged only once the
  // previous values are real too.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle <= 2'd0;
    end else if (!settled) begin
      settle <= settle + 2'd1;
    end
  end

  assign settled = (settle == 2'd3);
  assign start_pending = wait_core && ((reg_cmd == REQ_EXTRACT) || (reg_cmd == REQ_UNMIX));
  assign window_pending = (reg_cmd == REQ_READ) || (reg_cmd == REQ_WRITE);
  assign busy_core = running_sync || start_pending;

  // The end of a run is one event. The core changes its error levels and
  // the frame count no later than it drops running, but each level has its
  // own synchronizer and can cross one edge after running. BUSY therefore
  // stays 1 for two more cycles after running has crossed, and falls at the
  // edge that sets DONE, the run's error flag and ERR_CODE; by then any
  // frame count change of the run has set FRAME_ERR too.
  assign run_end = settled && busy_prev && !busy_core;
  assign end_event = end_wait[1];
  assign busy = busy_core || run_end || (end_wait != 2'd0) || !settle[1];

  // transfer phases
  assign setup = apb_psel && !apb_penable;
  assign access = apb_psel && apb_penable;
  assign take = setup && !wait_core;
  assign index = apb_paddr[11:2];

  always_comb begin
    win_ok = 1'b1;
    if (reg_win_sel < 5'(LANES)) begin
      win_ok = !reg_win_word[8];
    end else if (reg_win_sel == SEL_PIXBUF) begin
      win_ok = !reg_win_word[8];
    end else if ((reg_win_sel < SEL_ENDM0) || (reg_win_sel > SEL_GRAM)) begin
      win_ok = 1'b0;
    end
  end

  // decision at the setup phase
  always_comb begin
    decide_error = 1'b0;
    decide_launch = 1'b0;
    decide_cmd = REQ_STOP;
    decide_refuse = 1'b0;
    decide_code = ERR_BUSY;
    read_value = '0;

    if ((apb_paddr[1:0] != 2'd0) || (index > ADDR_WIN_DATA)) begin
      decide_error = 1'b1;
    end else begin
      case (index)
        ADDR_ID: begin
          read_value = {16'h454D, 8'h01, 8'(LANES)};
          decide_error = apb_pwrite;
        end

        ADDR_CTRL: begin
          if (apb_pwrite) begin
            case (apb_pwdata[2:0])
              CMD_NONE: begin
              end

              CMD_EXTRACT, CMD_UNMIX: begin
                decide_cmd = (apb_pwdata[2:0] == CMD_EXTRACT) ? REQ_EXTRACT : REQ_UNMIX;
                decide_refuse = 1'b1;
                if (busy) begin
                  decide_code = ERR_BUSY;
                end else if ((reg_p == 5'd0) || (reg_p > 5'd16)) begin
                  decide_code = ERR_P;
                end else if ((decide_cmd == REQ_EXTRACT) && (reg_train_count == 16'd0)) begin
                  decide_code = ERR_COUNT;
                end else if ((decide_cmd == REQ_EXTRACT) && (reg_seed == 32'd0)) begin
                  decide_code = ERR_SEED;
                end else if ((decide_cmd == REQ_UNMIX) && !model_sync) begin
                  decide_code = ERR_MODEL;
                end else begin
                  decide_refuse = 1'b0;
                  decide_error = !core_ready;
                  decide_launch = core_ready;
                end
              end

              CMD_STOP: begin
                decide_cmd = REQ_STOP;
                decide_error = busy && !core_ready;
                decide_launch = busy && core_ready;
              end

              CMD_LOAD: begin
                decide_cmd = REQ_LOAD;
                decide_error = busy || !core_ready;
                decide_launch = !busy && core_ready;
              end

              default: begin
                decide_error = 1'b1;
              end
            endcase
          end
        end

        ADDR_CONFIG: begin
          read_value = {reg_train_count, 11'd0, reg_p};
          decide_error = apb_pwrite && busy;
        end

        ADDR_SEED: begin
          read_value = reg_seed;
          decide_error = apb_pwrite && busy;
        end

        ADDR_STATUS: begin
          read_value = {19'd0, flags, err_code, 1'b0, core_ready, model_sync, busy};
        end

        ADDR_IRQ_ENABLE: begin
          read_value = {27'd0, irq_enable};
        end

        ADDR_IRQ_PENDING: begin
          read_value = {27'd0, flags & irq_enable};
        end

        ADDR_FRAME_COUNT: begin
          read_value = {24'd0, frame_count};
          decide_error = apb_pwrite;
        end

        ADDR_WIN_ADDR: begin
          read_value = {win_autoinc, 10'd0, reg_win_sel, 7'd0, reg_win_word};
          decide_error = apb_pwrite && busy;
        end

        default: begin
          decide_cmd = apb_pwrite ? REQ_WRITE : REQ_READ;
          decide_error = busy || !win_ok || !core_ready;
          decide_launch = !decide_error;
        end
      endcase
    end

    if (decide_refuse) begin
      decide_error = 1'b1;
    end
  end

  assign write_ok = take && apb_pwrite && !decide_error;

  // configuration and window address
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_p <= '0;
      reg_train_count <= '0;
      reg_seed <= '0;
      irq_enable <= '0;
      reg_win_sel <= '0;
      reg_win_word <= '0;
      win_autoinc <= 1'b0;
    end else begin
      if (write_ok && (index == ADDR_CONFIG)) begin
        reg_p <= apb_pwdata[4:0];
        reg_train_count <= apb_pwdata[31:16];
      end

      if (write_ok && (index == ADDR_SEED)) begin
        reg_seed <= apb_pwdata;
      end

      if (write_ok && (index == ADDR_IRQ_ENABLE)) begin
        irq_enable <= apb_pwdata[4:0];
      end

      if (write_ok && (index == ADDR_WIN_ADDR)) begin
        reg_win_word <= apb_pwdata[8:0];
        reg_win_sel <= apb_pwdata[20:16];
        win_autoinc <= apb_pwdata[31];
      end else if (wait_core && answered && core_ready && window_pending && win_autoinc) begin
        reg_win_word <= reg_win_word + 9'd1;
      end
    end
  end

  // transfer and request state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pready_q <= 1'b0;
      pslverr_q <= 1'b0;
      wait_core <= 1'b0;
      launch <= 1'b0;
      answered <= 1'b0;
      reg_req <= 1'b0;
      reg_cmd <= REQ_READ;
      reg_win_data <= '0;
    end else begin
      if (take) begin
        pready_q <= !decide_launch;
        pslverr_q <= decide_error;
        reg_win_data <= ((decide_cmd == REQ_WRITE) && decide_launch) ? apb_pwdata : read_value;
      end else if (access && pready_q) begin
        pready_q <= 1'b0;
        pslverr_q <= 1'b0;
      end else if (access && !wait_core) begin
        // an access whose setup fell in the APB reset
        pready_q <= 1'b1;
        pslverr_q <= 1'b1;
        reg_win_data <= '0;
      end

      if (take && decide_launch) begin
        wait_core <= 1'b1;
        launch <= 1'b1;
        reg_cmd <= decide_cmd;
      end else if (wait_core && !core_ready) begin
        wait_core <= 1'b0;
        launch <= 1'b0;
        answered <= 1'b0;
        pready_q <= 1'b1;
        pslverr_q <= 1'b1;
      end else if (launch) begin
        launch <= 1'b0;
        reg_req <= !reg_req;
      end else if (wait_core && !answered && (ack_sync == reg_req)) begin
        answered <= 1'b1;
        if (reg_cmd == REQ_READ) begin
          reg_win_data <= core_rdata;
        end
      end else if (wait_core && answered) begin
        wait_core <= 1'b0;
        answered <= 1'b0;
        pready_q <= 1'b1;
        pslverr_q <= 1'b0;
      end

      // the APB end of the handshake follows the core's reset
      if (!core_ready) begin
        reg_req <= 1'b0;
      end
    end
  end

  // edges of the core levels
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_prev <= 1'b0;
      end_wait <= 2'd0;
      rank_prev <= 1'b0;
      train_prev <= 1'b0;
      rank_seen <= 1'b0;
      train_seen <= 1'b0;
      ready_prev <= 1'b0;
      frame_prev <= '0;
      frame_changed <= 1'b0;
    end else begin
      busy_prev <= busy_core;
      end_wait <= {end_wait[0], run_end};
      rank_prev <= rank_sync;
      train_prev <= train_sync;
      rank_seen <= !end_event && (rank_seen || rank_edge);
      train_seen <= !end_event && (train_seen || train_edge);
      ready_prev <= core_ready;
      frame_prev <= frame_sync;
      frame_changed <= settled && (frame_sync != frame_prev);
    end
  end

  // An error level that was already high when the synchronizers filled after
  // an APB reset shows no edge, so a run that met it before the reset ends
  // with DONE alone.
  assign rank_edge = settled && rank_sync && !rank_prev;
  assign train_edge = settled && train_sync && !train_prev;

  // A core reset puts the Gray count back to zero in one step. The change is
  // judged one cycle late, by when READY has dropped for that reset.
  always_comb begin
    flag_set = '0;
    flag_set[FLAG_DONE] = end_event;
    flag_set[FLAG_REFUSED] = take && decide_refuse;
    flag_set[FLAG_RANK] = end_event && (rank_seen || rank_edge);
    flag_set[FLAG_FRAME] = frame_changed && core_ready;
    flag_set[FLAG_CORE_RESET] = settled && ready_prev && !core_ready;

    flag_clear = '0;
    if (write_ok && (index == ADDR_STATUS)) begin
      flag_clear = apb_pwdata[12:8];
    end else if (write_ok && (index == ADDR_IRQ_PENDING)) begin
      flag_clear = apb_pwdata[4:0];
    end
  end

  // flags, error code and interrupt
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flags <= '0;
      err_code <= '0;
      irq_q <= 1'b0;
    end else begin
      flags <= (flags & ~flag_clear) | flag_set;

      if (take && decide_refuse) begin
        err_code <= decide_code;
      end else if (take && decide_launch && ((decide_cmd == REQ_EXTRACT) || (decide_cmd == REQ_UNMIX))) begin
        err_code <= 4'd0;
      end else if (end_event && (train_seen || train_edge)) begin
        err_code <= ERR_FRAME;
      end else if (end_event && (rank_seen || rank_edge)) begin
        err_code <= ERR_RANK;
      end

      irq_q <= |(flags & irq_enable);
    end
  end

  assign apb_prdata = reg_win_data;
  assign apb_pready = pready_q;
  assign apb_pslverr = pslverr_q;
  assign apb_irq = irq_q;

endmodule
