`timescale 1ns/1ps
// Cycle record of one stepped pixel and the pixel after it, bound into emu_engine
module emu_example_monitor (
  input logic       clk,
  input logic       s_valid,
  input logic       s_ready,
  input logic       s_last,
  input logic       unmix_mode,
  input logic       m_valid,
  input logic       m_ready,
  input logic       m_last,
  input logic       pixbuf_write,
  input logic       pix_end,
  input logic       full_pop,
  input logic       band_issue,
  input logic       bank_read,
  input logic [7:0] bank_address,
  input logic       slot_release,
  input logic       row_valid,
  input logic       row_ready,
  input logic [3:0] row_index,
  input logic [3:0] unit_state,
  input logic       decide,
  input logic       continue_step,
  input logic       beat_issue,
  input logic       gram_read
);

  // emu_aset state codes, in the order of its state_t
  localparam logic [3:0] LOAD_W = 4'd1;
  localparam logic [3:0] READY = 4'd5;
  localparam logic [3:0] SUM = 4'd6;
  localparam logic [3:0] STEP = 4'd7;

  localparam int NONE = -1;

  typedef struct {
    int first;
    int last;
    int count;
  } span_t;

  int target;
  bit started;
  bit reported;
  int now;
  int pixels_in;
  int vectors_out;
  int vector;
  bit in_pixel;
  bit counted;
  int beat_owner;
  int taken_owner;
  int pops;
  int releases;
  int read_owner;

  span_t beats[2];
  span_t written[2];
  span_t pix_end_at[2];
  span_t pop_at[2];
  span_t issued[2];
  span_t bank_word[2];
  span_t released;
  span_t rows[2];
  int    row_at[2][16];
  span_t sum_state[2];
  span_t decided[2];
  span_t stepped[2];
  span_t step_state[2];
  span_t packer_beats[2];
  span_t first_beat[2];
  span_t reload;
  span_t gram_reads;
  span_t idle;

  function automatic void clear(ref span_t span);
    span.first = NONE;
    span.last = NONE;
    span.count = 0;
  endfunction

  function automatic void mark(ref span_t span, input int at);
    if (span.first == NONE)
      span.first = at;
    span.last = at;
    span.count++;
  endfunction

  function automatic string show(input span_t span);
    if (span.count == 0)
      return "none";
    if (span.count == 1)
      return $sformatf("%0d", span.first);
    return $sformatf("%0d to %0d (%0d cycles with the event)", span.first, span.last, span.count);
  endfunction

  initial begin
    if (!$value$plusargs("example_pixel=%d", target))
      target = 0;
    started = 1'b0;
    reported = 1'b0;
    pixels_in = 0;
    vectors_out = 0;
    vector = NONE;
    in_pixel = 1'b0;
    counted = 1'b0;
    beat_owner = NONE;
    taken_owner = NONE;
    pops = 0;
    releases = 0;
    read_owner = NONE;
    for (int k = 0; k < 2; k++) begin
      clear(beats[k]);
      clear(written[k]);
      clear(pix_end_at[k]);
      clear(pop_at[k]);
      clear(issued[k]);
      clear(bank_word[k]);
      clear(rows[k]);
      clear(sum_state[k]);
      clear(decided[k]);
      clear(stepped[k]);
      clear(step_state[k]);
      clear(packer_beats[k]);
      clear(first_beat[k]);
      for (int r = 0; r < 16; r++)
        row_at[k][r] = NONE;
    end
    clear(released);
    clear(reload);
    clear(gram_reads);
    clear(idle);
  end

  // Sampled 2 ns after the falling edge, where the bench's inputs and every register have
  // settled, so a value seen here is the one that the next rising edge takes. Cycle 0 ends
  // with the rising edge that takes the first beat of pixel n. Every count runs from the
  // start of the simulation, so earlier pixels still in the engine are not mistaken for n.
  always @(negedge clk) begin
    #2;
    if (!started && s_valid && s_ready && !in_pixel && unmix_mode && pixels_in == target) begin
      started = 1'b1;
      now = 0;
    end
    sample();
    if (started)
      now++;
  end

  function automatic bit open(input int k);
    return started && !reported && k >= 0 && k < 2;
  endfunction

  function automatic void sample();
    int k;
    int owner;

    // pixel buffer: a beat is written, and a pixel ends, in the cycle after the beat is taken
    if (pixbuf_write && open(taken_owner))
      mark(written[taken_owner], now);
    if (pix_end && open(taken_owner))
      mark(pix_end_at[taken_owner], now);

    // pixel stream: pixels count from the first one taken while unmixing, so that the index
    // is that of the scene after an extraction
    taken_owner = NONE;
    if (s_valid && s_ready) begin
      if (!in_pixel) begin
        counted = unmix_mode;
        beat_owner = pixels_in - target;
      end
      in_pixel = !s_last;
      if (counted) begin
        taken_owner = beat_owner;
        if (open(beat_owner))
          mark(beats[beat_owner], now);
        if (s_last)
          pixels_in++;
      end
    end

    // array: a band issued in this cycle belongs to the slot popped before it, and the bank
    // read of that band comes one cycle later
    owner = pops - 1 - target;
    if (band_issue && open(owner))
      mark(issued[owner], now);
    if (bank_read && (bank_address[6:0] == 7'd0 || bank_address[6:0] == 7'd127) && open(read_owner))
      mark(bank_word[read_owner], now);
    read_owner = band_issue ? owner : NONE;
    if (full_pop) begin
      k = pops - target;
      if (open(k))
        mark(pop_at[k], now);
      pops++;
    end
    if (slot_release) begin
      if (open(0) && releases == target)
        mark(released, now);
      releases++;
    end

    // rows into the active-set unit
    if (row_valid && row_ready) begin
      if (row_index == 4'd0)
        vector = vector == NONE ? 0 : vector + 1;
      k = vector - target;
      if (open(k)) begin
        mark(rows[k], now);
        row_at[k][row_index] = now;
      end
    end

    // active-set unit, on the vector that it took last
    k = vector - target;
    if (open(k)) begin
      if (unit_state == SUM)
        mark(sum_state[k], now);
      if (decide)
        mark(decided[k], now);
      if (decide && continue_step)
        mark(stepped[k], now);
      if (unit_state == STEP)
        mark(step_state[k], now);
      if (beat_issue)
        mark(packer_beats[k], now);
    end
    if (open(k) && k == 0 && unit_state == LOAD_W)
      mark(reload, now);
    if (open(k) && k == 0 && gram_read)
      mark(gram_reads, now);
    if (open(k) && k == 0 && reload.count > 0 && unit_state == READY && !(row_valid && row_ready))
      mark(idle, now);

    // abundance stream
    if (m_valid && m_ready) begin
      k = vectors_out - target;
      if (open(k) && first_beat[k].count == 0)
        mark(first_beat[k], now);
      if (m_last)
        vectors_out++;
    end

    if (started && !reported && vectors_out - target == 2) begin
      report();
      reported = 1'b1;
    end
  endfunction

  function automatic void report();
    string name[2];

    name[0] = "n";
    name[1] = "n+1";
    $display("EXAMPLE pixel n is scene pixel %0d, cycles count from the cycle that takes its first beat", target);
    for (int k = 0; k < 2; k++) begin
      $display("EXAMPLE pixel %s beats taken on s_axis: %s", name[k], show(beats[k]));
      $display("EXAMPLE pixel %s pixel buffer writes: %s", name[k], show(written[k]));
      $display("EXAMPLE pixel %s pix_end: %s", name[k], show(pix_end_at[k]));
      $display("EXAMPLE pixel %s slot popped by the array: %s", name[k], show(pop_at[k]));
      $display("EXAMPLE pixel %s band issues: %s", name[k], show(issued[k]));
      $display("EXAMPLE pixel %s bank reads of words 0 and 127: %s", name[k], show(bank_word[k]));
    end
    $display("EXAMPLE pixel n slot released: %s", show(released));
    for (int k = 0; k < 2; k++) begin
      $display("EXAMPLE pixel %s rows taken by the active-set unit: %s", name[k], show(rows[k]));
      for (int r = 0; r < 16; r++)
        if (row_at[k][r] != NONE)
          $display("EXAMPLE pixel %s row %0d: %0d", name[k], r, row_at[k][r]);
      $display("EXAMPLE pixel %s SUM state: %s", name[k], show(sum_state[k]));
      $display("EXAMPLE pixel %s pivot decisions: %s", name[k], show(decided[k]));
      $display("EXAMPLE pixel %s decisions that start a step: %s", name[k], show(stepped[k]));
      $display("EXAMPLE pixel %s STEP state: %s", name[k], show(step_state[k]));
      $display("EXAMPLE pixel %s packer beat issues: %s", name[k], show(packer_beats[k]));
      $display("EXAMPLE pixel %s first beat taken on m_axis: %s", name[k], show(first_beat[k]));
    end
    $display("EXAMPLE W reload (LOAD_W) after pixel n: %s", show(reload));
    $display("EXAMPLE Gram memory reads after pixel n: %s", show(gram_reads));
    $display("EXAMPLE unit idle (READY, no row) before pixel n+1: %s", show(idle));
  endfunction

endmodule

bind emu_engine emu_example_monitor u_example_monitor (
  .clk          (clk),
  .s_valid      (s_axis_tvalid),
  .s_ready      (s_axis_tready),
  .s_last       (s_axis_tlast),
  .unmix_mode   (unmix_mode),
  .m_valid      (m_axis_tvalid),
  .m_ready      (m_axis_tready),
  .m_last       (m_axis_tlast),
  .pixbuf_write (u_ingress.wr_stream),
  .pix_end      (pix_end),
  .full_pop     (full_pop),
  .band_issue   (u_proj.issue),
  .bank_read    (u_proj.bank_rd_valid),
  .bank_address (u_proj.bank_rd_addr),
  .slot_release (proj_rel_valid),
  .row_valid    (ab_valid),
  .row_ready    (ab_ready),
  .row_index    (ab_row),
  .unit_state   (u_aset.state),
  .decide       (u_aset.decide),
  .continue_step(u_aset.continue_step),
  .beat_issue   (u_aset.beat_issue),
  .gram_read    (gram_rd_en)
);
