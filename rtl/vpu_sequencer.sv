module vpu_sequencer #(
  parameter int SLOTS = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        head_valid,
  input  logic        kept_valid,
  input  logic [27:0] kept_op,
  input  logic        following_valid,
  input  logic [27:0] following_op,
  output logic        pop,

  input  logic        ld_valid,
  output logic        ld_ready,
  output logic        ld_capture,
  input  logic        st_valid,
  input  logic        st_ready,

  output logic [1:0]  scale_sel1,
  output logic [1:0]  scale_sel2,
  output logic [2:0]  scale_beat,
  input  logic [8*SLOTS-1:0] scale1,
  input  logic [8*SLOTS-1:0] scale2,
  output logic        scale_write,

  input  logic [3:0]  flag_clear,
  output logic        busy,
  output logic        event_vdot,
  output logic        event_load,
  output logic        event_store,
  output logic        event_error,
  output logic        event_stall,

  output logic        uop_valid,
  output logic [1:0]  uop_kind,
  output logic [4:0]  uop_vd,
  output logic [4:0]  uop_vs1,
  output logic [4:0]  uop_vs2,
  output logic [2:0]  uop_beat,
  output logic [2:0]  uop_read,
  output logic        uop_fire,
  output logic        uop_clear,
  output logic [1:0]  uop_fmt1,
  output logic [1:0]  uop_fmt2,
  output logic [8*SLOTS-1:0] uop_scale1,
  output logic [8*SLOTS-1:0] uop_scale2,
  output logic [3:0]  uop_flag_clear
);

  localparam logic [3:0] OPCODE_VDOT = 4'd1;
  localparam logic [3:0] OPCODE_VLOAD = 4'd2;
  localparam logic [3:0] OPCODE_VSTORE = 4'd3;
  localparam logic [3:0] OPCODE_VSCALE = 4'd4;

  localparam logic [1:0] KIND_VDOT = 2'd0;
  localparam logic [1:0] KIND_LOAD = 2'd1;
  localparam logic [1:0] KIND_STORE = 2'd2;

  localparam logic [3:0] STORE_CREDITS = 4'd8;

  // decode of one operation, with the vdot read schedule: one cycle for each
  // distinct register in the busiest bank, sources first and the accumulator
  // in the last cycle of the beat
  function automatic logic [10:0] decode(input logic [23:0] op);
    logic [3:0] code;
    logic [4:0] dest;
    logic [4:0] first;
    logic [4:0] second;
    logic       accumulate;
    logic       bf16_pair;
    logic       fp8_pair;
    logic       first_is_acc;
    logic       second_is_acc;
    logic       repeat_source;
    logic       dest_apart;
    logic       share_12;
    logic       share_1d;
    logic       share_2d;
    logic [1:0] last;
    logic [1:0] first_part;
    logic [1:0] second_part;

    code = op[3:0];
    dest = op[8:4];
    first = op[13:9];
    second = op[18:14];
    accumulate = !op[19];
    bf16_pair = op[23:20] == 4'b0000;
    fp8_pair = (op[21:20] == 2'd1 || op[21:20] == 2'd2) && (op[23:22] == 2'd1 || op[23:22] == 2'd2);

    first_is_acc = accumulate && first == dest;
    second_is_acc = accumulate && second == dest;
    repeat_source = second == first;
    dest_apart = accumulate && !first_is_acc && !second_is_acc;
    share_12 = !repeat_source && first[1:0] == second[1:0];
    share_1d = dest_apart && first[1:0] == dest[1:0];
    share_2d = dest_apart && !repeat_source && second[1:0] == dest[1:0];

    last = 2'd0;
    if (share_12 || share_1d || share_2d)
      last = 2'd1;
    if (share_12 && share_1d)
      last = 2'd2;

    first_part = first_is_acc ? last : 2'd0;
    second_part = 2'd0;
    if (share_12 && !first_is_acc)
      second_part = 2'd1;
    if (second_is_acc)
      second_part = last;

    return {code == OPCODE_VDOT && (bf16_pair || fp8_pair), code == OPCODE_VLOAD, code == OPCODE_VSTORE,
            code == OPCODE_VSCALE, accumulate, last, first_part, second_part};
  endfunction

  // register and decode the op that will be at the head after this edge, to
  // start issue from flops
  logic        after_valid;
  logic [27:4] after_op;
  logic [10:0] after_decode;
  logic [27:4] head_op;
  logic [10:0] head_decode;

  assign after_valid = pop ? following_valid : kept_valid;
  assign after_op = pop ? following_op[27:4] : kept_op[27:4];
  assign after_decode = pop ? decode(following_op[23:0]) : decode(kept_op[23:0]);

  always_ff @(posedge clk) begin
    head_op <= after_op;
    head_decode <= after_decode;
  end

  logic       is_vdot;
  logic       is_load;
  logic       is_store;
  logic       is_scale;
  logic       illegal;
  logic       accumulate;
  logic [1:0] last_part;
  logic [1:0] vs1_part;
  logic [1:0] vs2_part;

  assign is_vdot = head_valid && head_decode[10];
  assign is_load = head_valid && head_decode[9];
  assign is_store = head_valid && head_decode[8];
  assign is_scale = head_valid && head_decode[7];
  assign illegal = head_valid && head_decode[10:7] == 4'b0000;
  assign accumulate = head_decode[6];
  assign last_part = head_decode[5:4];
  assign vs1_part = head_decode[3:2];
  assign vs2_part = head_decode[1:0];

  // head fields
  logic [4:0] vd;
  logic [4:0] vs1;
  logic [4:0] vs2;
  logic       clear;
  logic [1:0] fmt1;
  logic [1:0] fmt2;

  assign vd = head_op[8:4];
  assign vs1 = head_op[13:9];
  assign vs2 = head_op[18:14];
  assign clear = head_op[19];
  assign fmt1 = head_op[21:20];
  assign fmt2 = head_op[23:22];
  assign scale_sel1 = head_op[25:24];
  assign scale_sel2 = head_op[27:26];

  // issue
  logic [2:0] beat;
  logic [1:0] part;
  logic [3:0] credits;
  logic       ld_ready_q;
  logic       ld_transfer;
  logic       fire;
  logic       last_beat;
  logic       vdot_go;
  logic       load_go;
  logic       scale_go;
  logic       store_go;
  logic       issue;
  logic [2:0] read;

  assign ld_ready = ld_ready_q && rst_n;
  assign ld_capture = ld_ready_q;
  assign ld_transfer = ld_valid && ld_ready;

  assign fire = part == last_part;
  assign last_beat = beat == 3'd7;

  // no vdot in the cycle after a VSCALE beat, while the scale file takes it
  assign vdot_go = is_vdot && !scale_write;
  assign load_go = is_load && ld_transfer;
  assign scale_go = is_scale && ld_transfer;
  assign store_go = is_store && credits != 4'd0;
  assign issue = vdot_go || load_go || store_go;

  assign pop = illegal || scale_go || (vdot_go && fire && last_beat) || ((load_go || store_go) && last_beat);

  assign read[0] = vs1_part == part;
  assign read[1] = vs2_part == part;
  assign read[2] = accumulate && fire;

  assign scale_beat = beat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat <= '0;
      part <= '0;
    end
    else if (pop) begin
      beat <= '0;
      part <= '0;
    end
    else if (vdot_go && !fire) begin
      part <= part + 2'd1;
    end
    else if (issue) begin
      beat <= beat + 3'd1;
      part <= '0;
    end
  end

  // micro-operation
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      uop_valid <= 1'b0;
      uop_flag_clear <= '0;
      scale_write <= 1'b0;
    end
    else begin
      uop_valid <= issue;
      uop_flag_clear <= flag_clear;
      scale_write <= scale_go;
    end
  end

  // load the fields whenever there is a head and let uop_valid qualify them,
  // to keep the link ports out of the gate enable
  logic clk_fields;

  vpu_clock_gate u_gate_fields (
    .clk         (clk),
    .enable      (head_valid),
    .test_enable (scan_en),
    .gated_clk   (clk_fields)
  );

  always_ff @(posedge clk_fields) begin
    uop_kind <= vdot_go ? KIND_VDOT : load_go ? KIND_LOAD : KIND_STORE;
    uop_vd <= vd;
    uop_vs1 <= vs1;
    uop_vs2 <= vs2;
    uop_beat <= beat;
    uop_read <= vdot_go ? read : 3'b000;
    uop_fire <= vdot_go && fire;
    uop_clear <= clear;
    uop_fmt1 <= fmt1;
    uop_fmt2 <= fmt2;
    uop_scale1 <= scale1;
    uop_scale2 <= scale2;
  end

  // store credits, one for each store buffer entry
  logic st_take;

  assign st_take = st_valid && st_ready;

  always_ff @(posedge clk) begin
    if (!rst_n)
      credits <= STORE_CREDITS;
    else if (store_go && !st_take)
      credits <= credits - 4'd1;
    else if (st_take && !store_go)
      credits <= credits + 4'd1;
  end

  // write-backs of fired beats, ages 1 to 5 after the uop register
  logic [4:0] writeback_valid;
  logic [9:0] writeback_bank;

  always_ff @(posedge clk) begin
    if (!rst_n)
      writeback_valid <= '0;
    else
      writeback_valid <= {writeback_valid[3:0], uop_valid && uop_kind == KIND_VDOT && uop_fire};
  end

  always_ff @(posedge clk) begin
    writeback_bank <= {writeback_bank[7:0], uop_vd[1:0]};
  end

  // ready for the next cycle is low when a beat taken then would be written
  // into the bank where the fire registered six edges ago writes back
  logic after_load;
  logic after_scale;
  logic writeback_hit;

  assign after_load = after_valid && after_decode[9];
  assign after_scale = after_valid && after_decode[7];
  assign writeback_hit = writeback_valid[4] && writeback_bank[9:8] == after_op[5:4];

  always_ff @(posedge clk) begin
    if (!rst_n)
      ld_ready_q <= 1'b0;
    else
      ld_ready_q <= after_scale || (after_load && !writeback_hit);
  end

  // busy until write-backs and the lanes' flags have settled
  logic [15:0] activity;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      activity <= '0;
      busy <= 1'b0;
    end
    else begin
      activity <= {activity[14:0], uop_valid || scale_write};
      busy <= head_valid || activity != '0 || credits != STORE_CREDITS;
    end
  end

  // events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_vdot <= 1'b0;
      event_load <= 1'b0;
      event_store <= 1'b0;
      event_error <= 1'b0;
      event_stall <= 1'b0;
    end
    else begin
      event_vdot <= pop && is_vdot;
      event_load <= pop && (is_load || is_scale);
      event_store <= pop && is_store;
      event_error <= illegal;
      event_stall <= head_valid && !illegal && !issue && !scale_go;
    end
  end

endmodule
