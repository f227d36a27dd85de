module vpu_top #(
  parameter int N = 8
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              axi_aresetn,

  input  logic              op_valid,
  input  logic [63:0]       op_data,
  output logic              op_ready,

  input  logic              ld_valid,
  input  logic [64*N-1:0]   ld_data,
  output logic              ld_ready,

  output logic              st_valid,
  output logic [64*N-1:0]   st_data,
  input  logic              st_ready,

  input  logic              axi_awvalid,
  output logic              axi_awready,
  input  logic [11:0]       axi_awaddr,
  input  logic              axi_wvalid,
  output logic              axi_wready,
  input  logic [31:0]       axi_wdata,
  input  logic [3:0]        axi_wstrb,
  output logic              axi_bvalid,
  input  logic              axi_bready,
  output logic [1:0]        axi_bresp,
  input  logic              axi_arvalid,
  output logic              axi_arready,
  input  logic [11:0]       axi_araddr,
  output logic              axi_rvalid,
  input  logic              axi_rready,
  output logic [31:0]       axi_rdata,
  output logic [1:0]        axi_rresp,

  output logic              cfg_phase,

  input  logic              scan_en,
  input  logic [8*(N+1)-1:0] scan_in,
  output logic [8*(N+1)-1:0] scan_out
);

  localparam int COLUMNS = (N + 1) / 2;

  // Lane l of beat b holds block (N*b + l) div 4. The scale file reads the
  // blocks of a beat from block N*b div 4 upward, and slot() is the lane's
  // place among them.
  function automatic int slot(int beat, int lane);
    return (N * beat % 4 + lane) / 4;
  endfunction

  function automatic int beat_blocks();
    int most = 0;
    for (int b = 0; b < 8; b++)
      if (slot(b, N - 1) + 1 > most)
        most = slot(b, N - 1) + 1;
    return most;
  endfunction

  localparam int SLOTS = beat_blocks();

  // resets and clocks
  logic core_rst_n;
  logic axi_rst_n;
  logic cfg_clk;

  vpu_reset_sync u_core_reset (
    .clk         (clk),
    .async_rst_n (rst_n),
    .rst_n       (core_rst_n)
  );

  vpu_reset_sync u_axi_reset (
    .clk         (clk),
    .async_rst_n (axi_aresetn),
    .rst_n       (axi_rst_n)
  );

  vpu_cfg_clock u_cfg_clock (
    .clk        (clk),
    .core_rst_n (core_rst_n),
    .axi_rst_n  (axi_rst_n),
    .scan_en    (scan_en),
    .cfg_clk    (cfg_clk),
    .cfg_phase  (cfg_phase)
  );

  // operation queue
  logic        pop;
  logic        head_valid;
  logic        kept_valid;
  logic [27:0] kept_op;
  logic        following_valid;
  logic [27:0] following_op;

  vpu_op_queue #(
    .WIDTH (28)
  ) u_op_queue (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .op_valid        (op_valid),
    .op_data         (op_data[27:0]),
    .op_ready        (op_ready),
    .pop             (pop),
    .head_valid      (head_valid),
    .kept_valid      (kept_valid),
    .kept_op         (kept_op),
    .following_valid (following_valid),
    .following_op    (following_op)
  );

  // sequencer and scale file
  logic        ld_capture;
  logic [1:0]  scale_sel1;
  logic [1:0]  scale_sel2;
  logic [2:0]  scale_beat;
  logic [8*SLOTS-1:0] scale1;
  logic [8*SLOTS-1:0] scale2;
  logic        scale_write;
  logic [3:0]  flag_clear;
  logic        busy;
  logic        event_vdot;
  logic        event_load;
  logic        event_store;
  logic        event_error;
  logic        event_stall;

  logic        uop_valid;
  logic [1:0]  uop_kind;
  logic [4:0]  uop_vd;
  logic [4:0]  uop_vs1;
  logic [4:0]  uop_vs2;
  logic [2:0]  uop_beat;
  logic [2:0]  uop_read;
  logic        uop_fire;
  logic        uop_clear;
  logic [1:0]  uop_fmt1;
  logic [1:0]  uop_fmt2;
  logic [8*SLOTS-1:0] uop_scale1;
  logic [8*SLOTS-1:0] uop_scale2;
  logic [3:0]  uop_flag_clear;

  vpu_sequencer #(
    .SLOTS (SLOTS)
  ) u_sequencer (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .head_valid       (head_valid),
    .kept_valid       (kept_valid),
    .kept_op          (kept_op),
    .following_valid  (following_valid),
    .following_op     (following_op),
    .pop              (pop),
    .ld_valid         (ld_valid),
    .ld_ready         (ld_ready),
    .ld_capture       (ld_capture),
    .st_valid         (st_valid),
    .st_ready         (st_ready),
    .scale_sel1       (scale_sel1),
    .scale_sel2       (scale_sel2),
    .scale_beat       (scale_beat),
    .scale1           (scale1),
    .scale2           (scale2),
    .scale_write      (scale_write),
    .flag_clear       (flag_clear),
    .busy             (busy),
    .event_vdot       (event_vdot),
    .event_load       (event_load),
    .event_store      (event_store),
    .event_error      (event_error),
    .event_stall      (event_stall),
    .uop_valid        (uop_valid),
    .uop_kind         (uop_kind),
    .uop_vd           (uop_vd),
    .uop_vs1          (uop_vs1),
    .uop_vs2          (uop_vs2),
    .uop_beat         (uop_beat),
    .uop_read         (uop_read),
    .uop_fire         (uop_fire),
    .uop_clear        (uop_clear),
    .uop_fmt1         (uop_fmt1),
    .uop_fmt2         (uop_fmt2),
    .uop_scale1       (uop_scale1),
    .uop_scale2       (uop_scale2),
    .uop_flag_clear   (uop_flag_clear)
  );

  logic [63:0]     ld_stage [N];
  logic [64*N-1:0] scale_data;

  for (genvar l = 0; l < N; l++) begin : scale_beat_lane
    assign scale_data[64*l +: 64] = ld_stage[l];
  end

  vpu_scale_file #(
    .N     (N),
    .SLOTS (SLOTS)
  ) u_scale_file (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .write       (scale_write),
    .write_data  (scale_data),
    .sel1        (scale_sel1),
    .sel2        (scale_sel2),
    .beat        (scale_beat),
    .scale1      (scale1),
    .scale2      (scale2)
  );

  // block scales of each lane for the uop's beat
  logic [7:0] uop_lane_scale1 [N];
  logic [7:0] uop_lane_scale2 [N];

  for (genvar l = 0; l < N; l++) begin : lane_block
    logic [7:0] beat_scale1 [8];
    logic [7:0] beat_scale2 [8];

    for (genvar b = 0; b < 8; b++) begin : beat
      assign beat_scale1[b] = uop_scale1[8*slot(b, l) +: 8];
      assign beat_scale2[b] = uop_scale2[8*slot(b, l) +: 8];
    end

    assign uop_lane_scale1[l] = beat_scale1[uop_beat];
    assign uop_lane_scale2[l] = beat_scale2[uop_beat];
  end

  // Column k serves lane k in the south row and lane k + COLUMNS in the north
  // row. At odd N the last column has no north lane.
  logic        lane_rst_n [COLUMNS];
  logic        lane_uop_valid [COLUMNS];
  logic [1:0]  lane_uop_kind [COLUMNS];
  logic [4:0]  lane_uop_vd [COLUMNS];
  logic [4:0]  lane_uop_vs1 [COLUMNS];
  logic [4:0]  lane_uop_vs2 [COLUMNS];
  logic [2:0]  lane_uop_beat [COLUMNS];
  logic [2:0]  lane_uop_read [COLUMNS];
  logic        lane_uop_fire [COLUMNS];
  logic        lane_uop_clear [COLUMNS];
  logic [1:0]  lane_uop_fmt1 [COLUMNS];
  logic [1:0]  lane_uop_fmt2 [COLUMNS];
  logic [3:0]  lane_uop_flag_clear [COLUMNS];
  logic [7:0]  lane_scale1 [N];
  logic [7:0]  lane_scale2 [N];
  logic [63:0] lane_ld_data [N];
  logic [63:0] lane_st_data [N];
  logic [3:0]  lane_flags [N];
  logic        column_st_valid [COLUMNS];
  logic [3:0]  column_flags [COLUMNS];

  for (genvar k = 0; k < COLUMNS; k++) begin : column
    localparam int ROWS = k + COLUMNS < N ? 2 : 1;

    logic [8*ROWS-1:0]  uop_row_scale1;
    logic [8*ROWS-1:0]  uop_row_scale2;
    logic [64*ROWS-1:0] ld_row;
    logic [64*ROWS-1:0] ld_stage_row;
    logic [64*ROWS-1:0] st_row;
    logic [8*ROWS-1:0]  row_scale1;
    logic [8*ROWS-1:0]  row_scale2;
    logic [64*ROWS-1:0] row_ld_data;
    logic [64*ROWS-1:0] row_st_data;
    logic [4*ROWS-1:0]  row_flags;

    for (genvar r = 0; r < ROWS; r++) begin : row
      localparam int LANE = k + r * COLUMNS;

      assign uop_row_scale1[8*r +: 8] = uop_lane_scale1[LANE];
      assign uop_row_scale2[8*r +: 8] = uop_lane_scale2[LANE];
      assign ld_row[64*r +: 64] = ld_data[64*LANE +: 64];
      assign ld_stage[LANE] = ld_stage_row[64*r +: 64];
      assign st_data[64*LANE +: 64] = st_row[64*r +: 64];
      assign lane_scale1[LANE] = row_scale1[8*r +: 8];
      assign lane_scale2[LANE] = row_scale2[8*r +: 8];
      assign lane_ld_data[LANE] = row_ld_data[64*r +: 64];
      assign row_st_data[64*r +: 64] = lane_st_data[LANE];
      assign row_flags[4*r +: 4] = lane_flags[LANE];
    end

    vpu_column #(
      .ROWS (ROWS)
    ) u_column (
      .clk                 (clk),
      .rst_n               (core_rst_n),
      .scan_en             (scan_en),
      .uop_valid           (uop_valid),
      .uop_kind            (uop_kind),
      .uop_vd              (uop_vd),
      .uop_vs1             (uop_vs1),
      .uop_vs2             (uop_vs2),
      .uop_beat            (uop_beat),
      .uop_read            (uop_read),
      .uop_fire            (uop_fire),
      .uop_clear           (uop_clear),
      .uop_fmt1            (uop_fmt1),
      .uop_fmt2            (uop_fmt2),
      .uop_scale1          (uop_row_scale1),
      .uop_scale2          (uop_row_scale2),
      .uop_flag_clear      (uop_flag_clear),
      .ld_capture          (ld_capture),
      .ld_data             (ld_row),
      .ld_stage            (ld_stage_row),
      .st_ready            (st_ready),
      .st_valid            (column_st_valid[k]),
      .st_data             (st_row),
      .lane_rst_n          (lane_rst_n[k]),
      .lane_uop_valid      (lane_uop_valid[k]),
      .lane_uop_kind       (lane_uop_kind[k]),
      .lane_uop_vd         (lane_uop_vd[k]),
      .lane_uop_vs1        (lane_uop_vs1[k]),
      .lane_uop_vs2        (lane_uop_vs2[k]),
      .lane_uop_beat       (lane_uop_beat[k]),
      .lane_uop_read       (lane_uop_read[k]),
      .lane_uop_fire       (lane_uop_fire[k]),
      .lane_uop_clear      (lane_uop_clear[k]),
      .lane_uop_fmt1       (lane_uop_fmt1[k]),
      .lane_uop_fmt2       (lane_uop_fmt2[k]),
      .lane_uop_flag_clear (lane_uop_flag_clear[k]),
      .lane_scale1         (row_scale1),
      .lane_scale2         (row_scale2),
      .lane_ld_data        (row_ld_data),
      .lane_st_data        (row_st_data),
      .lane_flags          (row_flags),
      .flags               (column_flags[k])
    );
  end

  // the store buffers of all columns move in step and column 0 drives st_valid
  assign st_valid = column_st_valid[0];

  // lanes
  for (genvar k = 0; k < N; k++) begin : lane
    vpu_lane u_lane (
      .clk            (clk),
      .rst_n          (lane_rst_n[k % COLUMNS]),
      .uop_valid      (lane_uop_valid[k % COLUMNS]),
      .uop_kind       (lane_uop_kind[k % COLUMNS]),
      .uop_vd         (lane_uop_vd[k % COLUMNS]),
      .uop_vs1        (lane_uop_vs1[k % COLUMNS]),
      .uop_vs2        (lane_uop_vs2[k % COLUMNS]),
      .uop_beat       (lane_uop_beat[k % COLUMNS]),
      .uop_read       (lane_uop_read[k % COLUMNS]),
      .uop_fire       (lane_uop_fire[k % COLUMNS]),
      .uop_clear      (lane_uop_clear[k % COLUMNS]),
      .uop_fmt1       (lane_uop_fmt1[k % COLUMNS]),
      .uop_fmt2       (lane_uop_fmt2[k % COLUMNS]),
      .uop_scale1     (lane_scale1[k]),
      .uop_scale2     (lane_scale2[k]),
      .uop_flag_clear (lane_uop_flag_clear[k % COLUMNS]),
      .ld_data        (lane_ld_data[k]),
      .st_data        (lane_st_data[k]),
      .flag_invalid   (lane_flags[k][0]),
      .flag_overflow  (lane_flags[k][1]),
      .flag_underflow (lane_flags[k][2]),
      .flag_inexact   (lane_flags[k][3]),
      .scan_en        (scan_en),
      .scan_in        (scan_in[8*(k+1) +: 8]),
      .scan_out       (scan_out[8*(k+1) +: 8])
    );
  end

  // the top's own chains are stitched in the flow
  assign scan_out[7:0] = 8'd0;

  // registers
  logic        req;
  logic        req_write;
  logic [9:0]  req_index;
  logic [31:0] req_wdata;
  logic [3:0]  req_wstrb;
  logic        ack;
  logic [1:0]  resp;
  logic [31:0] rdata;
  logic [3:0]  all_flags;

  always_comb begin
    all_flags = '0;
    for (int k = 0; k < COLUMNS; k++)
      all_flags = all_flags | column_flags[k];
  end

  vpu_axil_port u_axil_port (
    .cfg_clk     (cfg_clk),
    .axi_rst_n   (axi_rst_n),
    .core_rst_n  (core_rst_n),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_awaddr  (axi_awaddr),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_bresp   (axi_bresp),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_araddr  (axi_araddr),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .req         (req),
    .req_write   (req_write),
    .req_index   (req_index),
    .req_wdata   (req_wdata),
    .req_wstrb   (req_wstrb),
    .ack         (ack),
    .resp        (resp),
    .rdata       (rdata)
  );

  vpu_csr #(
    .LANES (N)
  ) u_csr (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .req         (req),
    .req_write   (req_write),
    .req_index   (req_index),
    .req_wdata   (req_wdata),
    .req_wstrb   (req_wstrb),
    .ack         (ack),
    .resp        (resp),
    .rdata       (rdata),
    .busy        (busy),
    .event_vdot  (event_vdot),
    .event_load  (event_load),
    .event_store (event_store),
    .event_error (event_error),
    .event_stall (event_stall),
    .lane_flags  (all_flags),
    .flag_clear  (flag_clear)
  );

endmodule
