// Operation codes and helpers of the orthogonalization unit
package emu_ortho_pkg;

  // operand A sources
  localparam logic [2:0] A_GRAM = 3'd0;
  localparam logic [2:0] A_HOLD = 3'd1;
  localparam logic [2:0] A_EXT = 3'd3;
  localparam logic [2:0] A_C = 3'd4;
  localparam logic [2:0] A_Y = 3'd5;
  localparam logic [2:0] A_M = 3'd6;
  localparam logic [2:0] A_IMM = 3'd7;

  // operand B sources
  localparam logic [2:0] B_GRAM = 3'd0;
  localparam logic [2:0] B_BASIS = 3'd1;
  localparam logic [2:0] B_POW = 3'd2;
  localparam logic [2:0] B_Y = 3'd3;
  localparam logic [2:0] B_T = 3'd4;
  localparam logic [2:0] B_C = 3'd5;

  // preload of the accumulator, added at 2^31
  localparam logic [1:0] PRE_NONE = 2'd0;
  localparam logic [1:0] PRE_GRAM = 2'd1;
  localparam logic [1:0] PRE_THREE = 2'd2;

  // saturation widths
  localparam logic [1:0] SAT_32 = 2'd0;
  localparam logic [1:0] SAT_29 = 2'd1;
  localparam logic [1:0] SAT_16 = 2'd2;

  // result registers
  localparam logic [2:0] REG_NONE = 3'd0;
  localparam logic [2:0] REG_C = 3'd1;
  localparam logic [2:0] REG_Y = 3'd2;
  localparam logic [2:0] REG_M = 3'd3;
  localparam logic [2:0] REG_T = 3'd4;

  // result memories
  localparam logic [1:0] MEM_NONE = 2'd0;
  localparam logic [1:0] MEM_GRAM = 2'd1;
  localparam logic [1:0] MEM_BASIS = 2'd2;
  localparam logic [1:0] MEM_BANK = 2'd3;

  // what the tracker follows
  localparam logic [1:0] TRACK_OUT_MAX = 2'd0;
  localparam logic [1:0] TRACK_OUT_MIN = 2'd1;
  localparam logic [1:0] TRACK_SUM_MAX = 2'd2;

  // commands
  localparam logic [1:0] CMD_DIR = 2'd0;
  localparam logic [1:0] CMD_QR = 2'd1;
  localparam logic [1:0] CMD_FINAL = 2'd2;

  // window memory codes
  localparam logic [2:0] WIN_ENDM0 = 3'd0;
  localparam logic [2:0] WIN_ENDM1 = 3'd1;
  localparam logic [2:0] WIN_BASIS0 = 3'd2;
  localparam logic [2:0] WIN_BASIS1 = 3'd3;
  localparam logic [2:0] WIN_GRAM = 3'd4;

  // Gram memory regions
  localparam logic [8:0] R_BASE = 9'd136;
  localparam logic [8:0] SCRATCH_BASE = 9'd272;
  localparam logic [8:0] SHIFT_BASE = 9'd400;

  // One operation as the sequencer issues it. The fields are consumed
  // stage by stage down the pipeline.
  typedef struct packed {
    logic       op;
    logic       hold;
    logic [2:0] src_a;
    logic [2:0] src_b;
    logic       pix;
    logic       half;
    logic [4:0] pow;
    logic [5:0] imm;
    logic [1:0] pre;
    logic       first;
    logic       last;
    logic       neg;
    logic [5:0] shift;
    logic       round;
    logic [1:0] sat;
    logic       check;
    logic       track;
    logic [2:0] dest_reg;
    logic [1:0] dest_mem;
    logic [3:0] unit;
    logic [8:0] addr;
  } op_t;

  // the part of an operation that the multiplier stages carry
  typedef struct packed {
    logic       first;
    logic       last;
    logic       neg;
    logic [5:0] shift;
    logic       round;
    logic [1:0] sat;
    logic       check;
    logic       track;
    logic [2:0] dest_reg;
    logic [1:0] dest_mem;
    logic [3:0] unit;
    logic [8:0] addr;
  } tag_t;

  // the part that the rounding stages carry
  typedef struct packed {
    logic       check;
    logic       track;
    logic [2:0] dest_reg;
    logic [1:0] dest_mem;
    logic [3:0] unit;
    logic [8:0] addr;
  } post_t;

  // position of the leading one, 0 for zero
  function automatic logic [5:0] msb64(input logic [63:0] value);
    logic [5:0] position;
    position = '0;
    for (int bit_index = 1; bit_index < 64; bit_index++) begin
      if (value[bit_index]) begin
        position = 6'(bit_index);
      end
    end
    return position;
  endfunction

  function automatic logic [4:0] msb32(input logic [31:0] value);
    logic [4:0] position;
    position = '0;
    for (int bit_index = 1; bit_index < 32; bit_index++) begin
      if (value[bit_index]) begin
        position = 5'(bit_index);
      end
    end
    return position;
  endfunction

  // packed upper-triangle offset j(j+1)/2
  function automatic logic [7:0] tri_base(input logic [3:0] j);
    return 8'((8'(j) * (8'(j) + 8'd1)) >> 1);
  endfunction

  // first estimate of 1/sqrt(m) for m in [1, 4), indexed by m in eighths;
  // a normalized mantissa never gives an index below 8
  function automatic logic [7:0] rsqrt_seed(input logic [4:0] index);
    logic [7:0] seed;
    case (index)
      5'd9: seed = 8'd235;
      5'd10: seed = 8'd223;
      5'd11: seed = 8'd214;
      5'd12: seed = 8'd205;
      5'd13: seed = 8'd197;
      5'd14: seed = 8'd190;
      5'd15: seed = 8'd184;
      5'd16: seed = 8'd178;
      5'd17: seed = 8'd173;
      5'd18: seed = 8'd168;
      5'd19: seed = 8'd164;
      5'd20: seed = 8'd160;
      5'd21: seed = 8'd156;
      5'd22: seed = 8'd153;
      5'd23: seed = 8'd149;
      5'd24: seed = 8'd146;
      5'd25: seed = 8'd143;
      5'd26: seed = 8'd141;
      5'd27: seed = 8'd138;
      5'd28: seed = 8'd136;
      5'd29: seed = 8'd133;
      5'd30: seed = 8'd131;
      5'd31: seed = 8'd129;
      default: seed = 8'd248;
    endcase
    return seed;
  endfunction

endpackage
