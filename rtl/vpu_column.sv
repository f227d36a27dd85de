module vpu_column #(
  parameter int ROWS = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        uop_valid,
  input  logic [1:0]  uop_kind,
  input  logic [4:0]  uop_vd,
  input  logic [4:0]  uop_vs1,
  input  logic [4:0]  uop_vs2,
  input  logic [2:0]  uop_beat,
  input  logic [2:0]  uop_read,
  input  logic        uop_fire,
  input  logic        uop_clear,
  input  logic [1:0]  uop_fmt1,
  input  logic [1:0]  uop_fmt2,
  input  logic [8*ROWS-1:0]  uop_scale1,
  input  logic [8*ROWS-1:0]  uop_scale2,
  input  logic [3:0]  uop_flag_clear,

  input  logic        ld_capture,
  input  logic [64*ROWS-1:0] ld_data,
  output logic [64*ROWS-1:0] ld_stage,

  input  logic        st_ready,
  output logic        st_valid,
  output logic [64*ROWS-1:0] st_data,

  output logic        lane_rst_n,
  output logic        lane_uop_valid,
  output logic [1:0]  lane_uop_kind,
  output logic [4:0]  lane_uop_vd,
  output logic [4:0]  lane_uop_vs1,
  output logic [4:0]  lane_uop_vs2,
  output logic [2:0]  lane_uop_beat,
  output logic [2:0]  lane_uop_read,
  output logic        lane_uop_fire,
  output logic        lane_uop_clear,
  output logic [1:0]  lane_uop_fmt1,
  output logic [1:0]  lane_uop_fmt2,
  output logic [3:0]  lane_uop_flag_clear,
  output logic [8*ROWS-1:0]  lane_scale1,
  output logic [8*ROWS-1:0]  lane_scale2,
  output logic [64*ROWS-1:0] lane_ld_data,
  input  logic [64*ROWS-1:0] lane_st_data,
  input  logic [4*ROWS-1:0]  lane_flags,

  output logic [3:0]  flags
);

  localparam logic [1:0] KIND_LOAD = 2'd1;
  localparam logic [1:0] KIND_STORE = 2'd2;

  // lane reset
  always_ff @(posedge clk) begin
    lane_rst_n <= rst_n;
  end

  // micro-operation stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_uop_valid <= 1'b0;
      lane_uop_flag_clear <= '0;
    end
    else begin
      lane_uop_valid <= uop_valid;
      lane_uop_flag_clear <= uop_flag_clear;
    end
  end

  logic clk_uop;

  vpu_clock_gate u_gate_uop (
    .clk         (clk),
    .enable      (uop_valid),
    .test_enable (scan_en),
    .gated_clk   (clk_uop)
  );

  always_ff @(posedge clk_uop) begin
    lane_uop_kind <= uop_kind;
    lane_uop_vd <= uop_vd;
    lane_uop_vs1 <= uop_vs1;
    lane_uop_vs2 <= uop_vs2;
    lane_uop_beat <= uop_beat;
    lane_uop_read <= uop_read;
    lane_uop_fire <= uop_fire;
    lane_uop_clear <= uop_clear;
    lane_uop_fmt1 <= uop_fmt1;
    lane_uop_fmt2 <= uop_fmt2;
    lane_scale1 <= uop_scale1;
    lane_scale2 <= uop_scale2;
  end

  // load data, stage 1 at the transfer and stage 2 with the load uop
  logic clk_stage1;
  logic clk_stage2;

  vpu_clock_gate u_gate_stage1 (
    .clk         (clk),
    .enable      (ld_capture),
    .test_enable (scan_en),
    .gated_clk   (clk_stage1)
  );

  vpu_clock_gate u_gate_stage2 (
    .clk         (clk),
    .enable      (uop_valid && uop_kind == KIND_LOAD),
    .test_enable (scan_en),
    .gated_clk   (clk_stage2)
  );

  always_ff @(posedge clk_stage1) begin
    ld_stage <= ld_data;
  end

  always_ff @(posedge clk_stage2) begin
    lane_ld_data <= ld_stage;
  end

  // the lanes drive a store beat three edges after this stage holds its uop
  logic [2:0] store_delay;
  logic       capture;

  always_ff @(posedge clk) begin
    if (!rst_n)
      store_delay <= '0;
    else
      store_delay <= {store_delay[1:0], lane_uop_valid && lane_uop_kind == KIND_STORE};
  end

  assign capture = store_delay[2];

  // store buffer of a head register on st_data and a backlog of seven entries
  logic [64*ROWS-1:0] head_data;
  logic               head_valid;
  logic [64*ROWS-1:0] backlog [7];
  logic [2:0]         backlog_read;
  logic [2:0]         backlog_write;
  logic [2:0]         backlog_count;
  logic               take;
  logic               head_free;
  logic               backlog_empty;
  logic               head_load;
  logic               refill;
  logic               bypass;
  logic               keep;

  assign st_valid = head_valid && rst_n;
  assign st_data = head_data;

  // keep st_ready two gates from the head flops because it arrives late
  assign take = st_valid && st_ready;
  assign head_free = !head_valid || st_ready;
  assign backlog_empty = backlog_count == 3'd0;
  assign head_load = head_free && (capture || !backlog_empty);
  assign refill = head_free && !backlog_empty;
  assign bypass = head_free && backlog_empty && capture;
  assign keep = capture && !bypass;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      backlog_read <= '0;
      backlog_write <= '0;
      backlog_count <= '0;
    end
    else begin
      head_valid <= head_load || (head_valid && !take);
      if (refill)
        backlog_read <= backlog_read == 3'd6 ? 3'd0 : backlog_read + 3'd1;
      if (keep)
        backlog_write <= backlog_write == 3'd6 ? 3'd0 : backlog_write + 3'd1;
      if (keep && !refill)
        backlog_count <= backlog_count + 3'd1;
      if (refill && !keep)
        backlog_count <= backlog_count - 3'd1;
    end
  end

  // write every beat into the entry at backlog_write, also one that goes
  // straight to the head, because that entry is always free
  for (genvar i = 0; i < 7; i++) begin : entry
    logic clk_entry;

    vpu_clock_gate u_gate (
      .clk         (clk),
      .enable      (capture && backlog_write == 3'(i)),
      .test_enable (scan_en),
      .gated_clk   (clk_entry)
    );

    logic [64*ROWS-1:0] data;

    always_ff @(posedge clk_entry) begin
      data <= lane_st_data;
    end

    assign backlog[i] = data;
  end

  always_ff @(posedge clk) begin
    if (head_load)
      head_data <= backlog_empty ? lane_st_data : backlog[backlog_read];
  end

  // flags of the column's lanes
  logic [3:0] any_flags;

  always_comb begin
    any_flags = '0;
    for (int r = 0; r < ROWS; r++)
      any_flags = any_flags | lane_flags[4*r +: 4];
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      flags <= '0;
    else
      flags <= any_flags;
  end

endmodule
