package vpu_model_pkg;

  import vpu_arith_pkg::*;

  localparam int BEATS = 8;
  localparam int REGS = 32;
  localparam int SCALE_ENTRIES = 4;

  localparam logic [3:0] OP_VDOT = 4'd1;
  localparam logic [3:0] OP_VLOAD = 4'd2;
  localparam logic [3:0] OP_VSTORE = 4'd3;
  localparam logic [3:0] OP_VSCALE = 4'd4;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CONTROL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_FLAGS = 12'h00C;
  localparam logic [11:0] ADDR_ERRORS = 12'h010;
  localparam logic [11:0] ADDR_VDOTS = 12'h014;
  localparam logic [11:0] ADDR_LOADS = 12'h018;
  localparam logic [11:0] ADDR_STORES = 12'h01C;
  localparam logic [11:0] ADDR_STALLS = 12'h020;

  typedef struct packed {
    logic [35:0] ignored;
    logic [1:0]  sel2;
    logic [1:0]  sel1;
    logic [1:0]  fmt2;
    logic [1:0]  fmt1;
    logic        clear;
    logic [4:0]  vs2;
    logic [4:0]  vs1;
    logic [4:0]  vd;
    logic [3:0]  opcode;
  } op_t;

  function automatic op_t make_vdot(int vd, int vs1, int vs2, bit clear, int fmt1, int fmt2,
                                     int sel1, int sel2);
    op_t op;
    op = '0;
    op.opcode = OP_VDOT;
    op.vd = 5'(vd);
    op.vs1 = 5'(vs1);
    op.vs2 = 5'(vs2);
    op.clear = clear;
    op.fmt1 = 2'(fmt1);
    op.fmt2 = 2'(fmt2);
    op.sel1 = 2'(sel1);
    op.sel2 = 2'(sel2);
    return op;
  endfunction

  function automatic op_t make_op(logic [3:0] opcode, int vd);
    op_t op;
    op = '0;
    op.opcode = opcode;
    op.vd = 5'(vd);
    return op;
  endfunction

  function automatic bit vdot_formats_legal(logic [1:0] fmt1, logic [1:0] fmt2);
    if (fmt1 == 2'd3 || fmt2 == 2'd3)
      return 0;
    return (fmt1 == FMT_BF16) == (fmt2 == FMT_BF16);
  endfunction

  function automatic bit op_legal(op_t op);
    case (op.opcode)
      OP_VDOT: return vdot_formats_legal(op.fmt1, op.fmt2);
      OP_VLOAD, OP_VSTORE, OP_VSCALE: return 1;
      default: return 0;
    endcase
  endfunction

  // load beats an accepted operation takes from the load link
  function automatic int op_load_beats(op_t op);
    if (op.opcode == OP_VLOAD)
      return BEATS;
    if (op.opcode == OP_VSCALE)
      return 1;
    return 0;
  endfunction

  function automatic logic [31:0] id_value(int lanes);
    return {16'h5650, 8'd1, 8'(lanes)};
  endfunction

  // a register has 8 beats of 8N bytes and 2N blocks of 32 bytes, and
  // scale k of an entry applies to block k
  class vpu_model #(int LANES = 8);

    localparam int BEAT_BITS = 64 * LANES;
    localparam int REG_BITS = BEAT_BITS * BEATS;
    localparam int ELEMENTS = REG_BITS / 32;
    localparam int SCALES = 2 * LANES;

    typedef logic [BEAT_BITS-1:0] beat_t;
    typedef logic [REG_BITS-1:0] vector_t;

    // expected store beat, compared only when known
    typedef struct {
      beat_t data;
      bit    known;
    } store_beat_t;

    vector_t     registers [REGS];
    bit          known [REGS];
    logic [7:0]  scales [SCALE_ENTRIES][SCALES];
    bit          count_enable;
    logic [31:0] errors;
    logic [31:0] vdots;
    logic [31:0] loads;
    logic [31:0] stores;
    logic [3:0]  flags;
    bit          flags_known;
    store_beat_t store_queue [$];

    function new();
      for (int r = 0; r < REGS; r++) begin
        registers[r] = '0;
        known[r] = 0;
      end
      reset_core();
    endfunction

    // core reset, which leaves the vector registers to the caller
    function void reset_core();
      for (int i = 0; i < SCALE_ENTRIES; i++)
        for (int k = 0; k < SCALES; k++)
          scales[i][k] = 8'd127;
      count_enable = 1;
      errors = 0;
      vdots = 0;
      loads = 0;
      stores = 0;
      flags = 0;
      flags_known = 1;
      store_queue.delete();
    endfunction

    function void forget(int r);
      known[r] = 0;
    endfunction

    function void set_register(int r, vector_t value);
      registers[r] = value;
      known[r] = 1;
    endfunction

    function void count(ref logic [31:0] counter);
      if (count_enable)
        counter = counter + 1;
    endfunction

    function void clear_flags(logic [3:0] mask);
      flags = flags & ~mask;
      if (mask == 4'hF)
        flags_known = 1;
    endfunction

    function logic [31:0] status_value(bit busy);
      return {24'd0, flags, 3'd0, busy};
    endfunction

    function void vdot(op_t op);
      vector_t     result;
      dpu_result_t element;
      logic [7:0]  scale1;
      logic [7:0]  scale2;
      bit          inputs_known;

      inputs_known = known[op.vs1] && known[op.vs2] && (op.clear || known[op.vd]);
      // word j lies in block j / 8 at every N
      for (int j = 0; j < ELEMENTS; j++) begin
        scale1 = scales[op.sel1][j / 8];
        scale2 = scales[op.sel2][j / 8];
        element = dpu_element(registers[op.vs1][32*j +: 32], registers[op.vs2][32*j +: 32],
                              registers[op.vd][32*j +: 32], op.clear, op.fmt1, op.fmt2,
                              scale1, scale2);
        result[32*j +: 32] = element.result;
        flags |= {element.inexact, element.underflow, element.overflow, element.invalid};
      end
      registers[op.vd] = result;
      known[op.vd] = inputs_known;
      if (!inputs_known)
        flags_known = 0;
    endfunction

    // one accepted operation, with the load beats it takes
    function void execute(op_t op, beat_t load_beats [BEATS]);
      store_beat_t beat;

      if (!op_legal(op)) begin
        errors = errors + 1;
        return;
      end

      case (op.opcode)
        OP_VDOT: begin
          vdot(op);
          count(vdots);
        end
        OP_VLOAD: begin
          for (int b = 0; b < BEATS; b++)
            registers[op.vd][BEAT_BITS*b +: BEAT_BITS] = load_beats[b];
          known[op.vd] = 1;
          count(loads);
        end
        OP_VSTORE: begin
          for (int b = 0; b < BEATS; b++) begin
            beat.data = registers[op.vd][BEAT_BITS*b +: BEAT_BITS];
            beat.known = known[op.vd];
            store_queue.push_back(beat);
          end
          count(stores);
        end
        OP_VSCALE: begin
          // byte 2N*i + k of the beat is scale k of entry i
          for (int i = 0; i < SCALE_ENTRIES; i++)
            for (int k = 0; k < SCALES; k++)
              scales[i][k] = load_beats[0][8*(SCALES*i+k) +: 8];
          count(loads);
        end
        default: ;
      endcase
    endfunction

  endclass

endpackage
