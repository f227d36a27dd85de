`timescale 1ns / 1ps

module vpu_top_tb #(
  parameter int LANES = 8
);

  import vpu_arith_pkg::*;
  import vpu_model_pkg::*;

  typedef vpu_model #(LANES) model_t;
  typedef model_t::beat_t beat_t;
  typedef model_t::vector_t vector_t;
  typedef model_t::store_beat_t store_beat_t;

  localparam int BEAT_BITS = 64 * LANES;
  localparam int REG_BITS = BEAT_BITS * BEATS;
  localparam int ELEMENTS = REG_BITS / 32;
  localparam int SCALES = 2 * LANES;
  localparam int POSITIONS = 2 * LANES;
  localparam logic [31:0] ID_VALUE = id_value(LANES);

  localparam int SCAN_BITS = 8 * (LANES + 1);
  localparam int FP8_PRODUCTS = 8;
  localparam int BF16_PRODUCTS = 4;

  localparam int RESP_OKAY = 0;
  localparam int RESP_SLVERR = 2;
  localparam int RESP_DECERR = 3;
  localparam int RESP_ABANDONED = -1;

  localparam int KIND_RAW = 0;
  localparam int KIND_BF16 = 1;
  localparam int KIND_FP8 = 2;
  localparam int KIND_SPECIAL = 3;

  localparam int E4M3_CASES = 40;
  localparam int MIXED_CASES = 16;
  localparam int BF16_CASES = 16;

  // ports
  logic                 clk = 0;
  logic                 rst_n = 0;
  logic                 axi_aresetn = 0;
  logic                 op_valid = 0;
  logic [63:0]          op_data = '0;
  logic                 op_ready;
  logic                 ld_valid = 0;
  beat_t                ld_data = '0;
  logic                 ld_ready;
  logic                 st_valid;
  beat_t                st_data;
  logic                 st_ready = 0;
  logic                 axi_awvalid = 0;
  logic                 axi_awready;
  logic [11:0]          axi_awaddr = '0;
  logic                 axi_wvalid = 0;
  logic                 axi_wready;
  logic [31:0]          axi_wdata = '0;
  logic [3:0]           axi_wstrb = '0;
  logic                 axi_bvalid;
  logic                 axi_bready = 0;
  logic [1:0]           axi_bresp;
  logic                 axi_arvalid = 0;
  logic                 axi_arready;
  logic [11:0]          axi_araddr = '0;
  logic                 axi_rvalid;
  logic                 axi_rready = 0;
  logic [31:0]          axi_rdata;
  logic [1:0]           axi_rresp;
  logic                 cfg_phase;
  logic                 scan_en = 0;
  logic [SCAN_BITS-1:0] scan_in = '0;
  logic [SCAN_BITS-1:0] scan_out;

  // The gate-level runs build this bench around a netlist, which has no
  // parameter, so N is passed only in builds that define VPU_TOP_LANES.
`ifdef VPU_TOP_LANES
  vpu_top #(.N(LANES)) dut (
`else
  vpu_top dut (
`endif
    .clk        (clk),
    .rst_n      (rst_n),
    .axi_aresetn(axi_aresetn),
    .op_valid   (op_valid),
    .op_data    (op_data),
    .op_ready   (op_ready),
    .ld_valid   (ld_valid),
    .ld_data    (ld_data),
    .ld_ready   (ld_ready),
    .st_valid   (st_valid),
    .st_data    (st_data),
    .st_ready   (st_ready),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr (axi_awaddr),
    .axi_wvalid (axi_wvalid),
    .axi_wready (axi_wready),
    .axi_wdata  (axi_wdata),
    .axi_wstrb  (axi_wstrb),
    .axi_bvalid (axi_bvalid),
    .axi_bready (axi_bready),
    .axi_bresp  (axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr (axi_araddr),
    .axi_rvalid (axi_rvalid),
    .axi_rready (axi_rready),
    .axi_rdata  (axi_rdata),
    .axi_rresp  (axi_rresp),
    .cfg_phase  (cfg_phase),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // run settings
  real    period_ns = 1.25;
  string  test_name = "workload";
  int     seed = 1;
  int     errors = 0;
  longint edge_limit = 100000;
  bit     trace = 0;

  // outputs as they stand at the coming clk edge
  typedef struct {
    bit          op_ready;
    bit          ld_ready;
    bit          st_valid;
    beat_t       st_data;
    bit          awready;
    bit          wready;
    bit          bvalid;
    logic [1:0]  bresp;
    bit          arready;
    bit          rvalid;
    logic [31:0] rdata;
    logic [1:0]  rresp;
    bit          cfg_phase;
  } outputs_t;

  typedef struct {
    logic [11:0] addr;
    logic [31:0] data;
    logic [3:0]  strb;
    int          address_delay;
    int          data_delay;
    int          response_delay;
  } axi_request_t;

  typedef struct {
    int          resp;
    logic [31:0] data;
    longint      request_edge;
    longint      valid_edge;
    longint      response_edge;
  } axi_result_t;

  model_t   model;
  outputs_t seen;

  longint edge_count = 0;
  logic [15:0] core_history = '0;
  logic [15:0] axi_history = '0;
  bit     armed = 0;
  bit     request_rst_n = 0;
  bit     request_axi_aresetn = 0;
  longint axi_release_count = 0;
  bit     axi_releasing = 0;
  int     axi_held_edges = 0;
  bit     previous_cfg_phase = 0;

  // link behaviour
  int op_gap_percent = 0;
  int ld_gap_percent = 0;
  int st_ready_percent = 100;

  // operation and load link traffic
  op_t    op_queue [$];
  beat_t  op_beats [$];
  beat_t  load_queue [$];
  longint accept_edges [$];
  op_t    accepted_ops [$];
  longint illegal_edges [$];
  longint load_edges [$];
  longint store_edges [$];
  beat_t  store_data [$];
  bit     dirty [REGS];
  bit     core_reset_log [0:131071];
  bit     store_waiting = 0;
  beat_t  store_waiting_data = '0;

  // axi4-lite master
  axi_request_t write_requests [$];
  axi_request_t read_requests [$];
  axi_result_t  write_results [$];
  axi_result_t  read_results [$];
  int           writes_issued = 0;
  int           reads_issued = 0;
  bit           write_active = 0;
  bit           read_active = 0;
  axi_request_t write_current;
  axi_request_t read_current;
  axi_result_t  write_progress;
  axi_result_t  read_progress;
  bit           address_done = 0;
  bit           data_done = 0;
  int           address_wait = 0;
  int           data_wait = 0;
  int           write_response_wait = 0;
  int           read_response_wait = 0;
  bit           bvalid_waiting = 0;
  logic [1:0]   bresp_waiting = '0;
  bit           rvalid_waiting = 0;
  logic [33:0]  read_payload_waiting = '0;

  // clock from the period plusarg
  initial begin
    if ($value$plusargs("period_ns=%f", period_ns)) begin end
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
    core_history <= {core_history[14:0], rst_n};
    axi_history <= {axi_history[14:0], axi_aresetn};
  end

  task automatic fail(string message);
    errors++;
    $display("ERROR at edge %0d: %s", edge_count, message);
    if (errors >= 20) begin
      $display("BENCH FAIL: too many errors");
      $finish;
    end
  endtask

  // reset windows

  // a reset input low at edge e1 gates the clk ports from e3 on, and the
  // AXI4-Lite port from the second cfg_clk edge at or after e3. ready comes
  // back at the second clk or cfg_clk edge after the synchronized release.
  function automatic bit core_gated();
    return !core_history[2] || !core_history[3] || !core_history[4];
  endfunction

  function automatic bit core_in_reset();
    return !core_history[2];
  endfunction

  function automatic bit axi_gated();
    if (!axi_history[2])
      return axi_held_edges >= 2;
    return axi_releasing && axi_release_count <= 2;
  endfunction

  task automatic check_resets(bit cfg_edge);
    if (edge_count < 4)
      return;

    if (core_gated()) begin
      if (seen.op_ready)
        fail("op_ready high while the core reset holds the link");
      if (seen.ld_ready)
        fail("ld_ready high while the core reset holds the link");
      if (seen.st_valid)
        fail("st_valid high while the core reset holds the link");
    end
    if (!core_history[5] && core_history[4] && core_history[3] && core_history[2]
        && !seen.op_ready)
      fail("op_ready not high at the second edge after the core reset release");

    if (!axi_history[2]) begin
      axi_releasing = 1;
      axi_release_count = 0;
      if (cfg_edge)
        axi_held_edges++;
    end else begin
      axi_held_edges = 0;
      if (axi_releasing && cfg_edge)
        axi_release_count++;
    end
    if (cfg_edge && axi_gated()) begin
      if (seen.awready || seen.wready || seen.arready)
        fail("AXI ready high while the AXI reset holds the port");
      if (seen.bvalid || seen.rvalid)
        fail("AXI response valid while the AXI reset holds the port");
    end
    if (cfg_edge && axi_releasing && axi_release_count == 3) begin
      axi_releasing = 0;
      if (!seen.awready || !seen.arready)
        fail("axi_awready or axi_arready not high at the second cfg_clk edge after release");
    end

    // cfg_clk runs at the clk rate only while both resets are held
    if (edge_count >= 6 && core_history[5:2] == 4'd0 && axi_history[5:2] == 4'd0) begin
      if (!seen.cfg_phase)
        fail("cfg_phase low while both resets are held");
    end else if (core_history[7:0] == 8'hFF || axi_history[7:0] == 8'hFF) begin
      if (seen.cfg_phase == previous_cfg_phase)
        fail("cfg_phase does not alternate");
    end
    previous_cfg_phase = seen.cfg_phase;
  endtask

  // quiet ports

  // edge ej is the j-th clk edge after a reset input falls, and a port is
  // quiet at ej when the value that edge samples is low
  localparam int CORE_QUIET_EDGE = 3;
  localparam int PHASE_HELD_EDGE = 4;

  int core_reset_edge = 0;
  int axi_reset_edge = 0;
  int axi_reset_cfg_edges = 0;
  int both_reset_edge = 0;

  // cfg_edges counts the cfg_clk edges from e3 on, this one included
  function automatic bit axi_quiet_due(int clk_edge, int cfg_edges);
    return cfg_edges >= 2;
  endfunction

  task automatic expect_quiet(string port, bit value, string reset, int at);
    if (value)
      fail($sformatf("%s not quiet at edge e%0d after %s fell", port, at, reset));
  endtask

  // every edge while the reset input stays low, the first reset included
  task automatic check_quiet(bit cfg_edge);
    core_reset_edge = rst_n ? 0 : core_reset_edge + 1;
    axi_reset_edge = axi_aresetn ? 0 : axi_reset_edge + 1;
    both_reset_edge = (rst_n || axi_aresetn) ? 0 : both_reset_edge + 1;
    if (axi_reset_edge < 3)
      axi_reset_cfg_edges = 0;
    else if (cfg_edge)
      axi_reset_cfg_edges++;

    if (core_reset_edge >= CORE_QUIET_EDGE) begin
      expect_quiet("op_ready", seen.op_ready, "rst_n", core_reset_edge);
      expect_quiet("ld_ready", seen.ld_ready, "rst_n", core_reset_edge);
      expect_quiet("st_valid", seen.st_valid, "rst_n", core_reset_edge);
    end

    if (axi_reset_edge != 0 && axi_quiet_due(axi_reset_edge, axi_reset_cfg_edges)) begin
      expect_quiet("axi_awready", seen.awready, "axi_aresetn", axi_reset_edge);
      expect_quiet("axi_wready", seen.wready, "axi_aresetn", axi_reset_edge);
      expect_quiet("axi_arready", seen.arready, "axi_aresetn", axi_reset_edge);
      expect_quiet("axi_bvalid", seen.bvalid, "axi_aresetn", axi_reset_edge);
      expect_quiet("axi_rvalid", seen.rvalid, "axi_aresetn", axi_reset_edge);
    end

    if (both_reset_edge >= PHASE_HELD_EDGE && !seen.cfg_phase)
      fail($sformatf("cfg_phase not held high at edge e%0d after both resets fell",
                     both_reset_edge));
  endtask

  // operation link

  function automatic bit writes_register(op_t op);
    return op_legal(op) && (op.opcode == OP_VDOT || op.opcode == OP_VLOAD);
  endfunction

  task automatic op_link(longint at_edge);
    op_t   op;
    beat_t beats [BEATS];
    if (!(op_valid && seen.op_ready))
      return;
    if (core_gated())
      fail("operation accepted while the core reset holds the link");
    op = op_queue.pop_front();
    for (int b = 0; b < op_load_beats(op); b++) begin
      beats[b] = op_beats.pop_front();
      load_queue.push_back(beats[b]);
    end
    model.execute(op, beats);
    if (writes_register(op))
      dirty[op.vd] = 1;
    accept_edges.push_back(at_edge);
    accepted_ops.push_back(op);
    if (!op_legal(op))
      illegal_edges.push_back(at_edge);
    op_valid = 0;
  endtask

  task automatic op_drive();
    if (!op_valid && rst_n && op_queue.size() != 0 && $urandom_range(99) >= op_gap_percent) begin
      op_valid = 1;
      op_data = op_queue[0];
    end else if (!op_valid) begin
      op_data = {$urandom, $urandom};
    end
  endtask

  // load link

  function automatic beat_t random_beat();
    beat_t beat;
    for (int i = 0; i < BEAT_BITS / 32; i++)
      beat[32*i +: 32] = $urandom;
    return beat;
  endfunction

  task automatic load_link(longint at_edge);
    if (!(ld_valid && seen.ld_ready))
      return;
    if (core_gated())
      fail("load beat taken while the core reset holds the link");
    void'(load_queue.pop_front());
    load_edges.push_back(at_edge);
    ld_valid = 0;
  endtask

  task automatic load_drive();
    if (!ld_valid && rst_n && load_queue.size() != 0 && $urandom_range(99) >= ld_gap_percent) begin
      ld_valid = 1;
      ld_data = load_queue[0];
    end else if (!ld_valid && $urandom_range(3) == 0) begin
      ld_data = random_beat();
    end
  endtask

  // store link

  task automatic store_link(longint at_edge);
    store_beat_t expected;
    int          lane;

    if (store_waiting && !core_in_reset()) begin
      if (!seen.st_valid)
        fail("st_valid fell before its beat was taken");
      else if (seen.st_data !== store_waiting_data)
        fail("st_data changed before its beat was taken");
    end

    if (seen.st_valid && st_ready) begin
      if (core_gated())
        fail("store beat sent while the core reset holds the link");
      if (model.store_queue.size() == 0) begin
        fail("store beat with no store outstanding");
      end else begin
        expected = model.store_queue.pop_front();
        if (expected.known && seen.st_data !== expected.data) begin
          lane = 0;
          for (int l = LANES - 1; l >= 0; l--)
            if (seen.st_data[64*l +: 64] !== expected.data[64*l +: 64])
              lane = l;
          fail($sformatf("store beat %0d: lane %0d got %h, expected %h",
                         store_edges.size(), lane, seen.st_data[64*lane +: 64],
                         expected.data[64*lane +: 64]));
        end
      end
      store_edges.push_back(at_edge);
      store_data.push_back(seen.st_data);
    end
    store_waiting = seen.st_valid && !st_ready;
    store_waiting_data = seen.st_data;
  endtask

  task automatic store_drive();
    st_ready = rst_n && ($urandom_range(99) < st_ready_percent);
  endtask

  // axi4-lite master, acting only at cfg_clk rising edges

  task automatic axi_write_channel(longint at_edge);
    bit taken;
    taken = axi_bready;
    if (bvalid_waiting && !axi_gated()) begin
      if (!seen.bvalid || seen.bresp !== bresp_waiting)
        fail("write response changed before it was taken");
    end
    if (seen.bvalid && axi_aresetn && !(write_active && address_done && data_done))
      fail($sformatf("write response with no write outstanding (active %b, address %b, data %b)",
                     write_active, address_done, data_done));

    if (write_active) begin
      if (axi_awvalid && seen.awready) begin
        axi_awvalid = 0;
        address_done = 1;
        if (data_done)
          write_progress.request_edge = at_edge;
      end
      if (axi_wvalid && seen.wready) begin
        axi_wvalid = 0;
        data_done = 1;
        if (address_done)
          write_progress.request_edge = at_edge;
      end
      if (seen.bvalid && write_progress.valid_edge < 0)
        write_progress.valid_edge = at_edge;
      if (axi_bready && seen.bvalid) begin
        write_progress.resp = int'(seen.bresp);
        write_progress.response_edge = at_edge;
        write_results.push_back(write_progress);
        write_active = 0;
        axi_bready = 0;
      end
    end
    bvalid_waiting = seen.bvalid && !taken;
    bresp_waiting = seen.bresp;
  endtask

  task automatic axi_read_channel(longint at_edge);
    bit taken;
    taken = axi_rready;
    if (rvalid_waiting && !axi_gated()) begin
      if (!seen.rvalid || {seen.rresp, seen.rdata} !== read_payload_waiting)
        fail($sformatf("read response changed before it was taken: %b %h, was %h", seen.rvalid,
                       {seen.rresp, seen.rdata}, read_payload_waiting));
    end
    if (seen.rvalid && axi_aresetn && !(read_active && read_progress.request_edge >= 0))
      fail($sformatf("read response with no read outstanding (active %b, arvalid %b, arready %b)",
                     read_active, axi_arvalid, seen.arready));

    if (read_active) begin
      if (axi_arvalid && seen.arready) begin
        axi_arvalid = 0;
        read_progress.request_edge = at_edge;
      end
      if (seen.rvalid && read_progress.valid_edge < 0)
        read_progress.valid_edge = at_edge;
      if (axi_rready && seen.rvalid) begin
        read_progress.resp = int'(seen.rresp);
        read_progress.data = seen.rdata;
        read_progress.response_edge = at_edge;
        read_results.push_back(read_progress);
        read_active = 0;
        axi_rready = 0;
      end
    end
    rvalid_waiting = seen.rvalid && !taken;
    read_payload_waiting = {seen.rresp, seen.rdata};
  endtask

  function automatic axi_result_t fresh_result();
    axi_result_t result;
    result.resp = RESP_ABANDONED;
    result.data = '0;
    result.request_edge = -1;
    result.valid_edge = -1;
    result.response_edge = -1;
    return result;
  endfunction

  task automatic axi_drive();
    if (!axi_aresetn)
      return;

    if (!write_active && write_requests.size() != 0) begin
      write_current = write_requests.pop_front();
      write_progress = fresh_result();
      write_active = 1;
      address_done = 0;
      data_done = 0;
      address_wait = write_current.address_delay;
      data_wait = write_current.data_delay;
      write_response_wait = write_current.response_delay;
    end
    if (write_active) begin
      if (!address_done && !axi_awvalid) begin
        if (address_wait <= 0) begin
          axi_awvalid = 1;
          axi_awaddr = write_current.addr;
        end else begin
          address_wait--;
        end
      end
      if (!data_done && !axi_wvalid) begin
        if (data_wait <= 0) begin
          axi_wvalid = 1;
          axi_wdata = write_current.data;
          axi_wstrb = write_current.strb;
        end else begin
          data_wait--;
        end
      end
      if (address_done && data_done && !axi_bready) begin
        if (write_response_wait < 0)
          axi_bready = 1;
        else if (seen.bvalid && write_response_wait == 0)
          axi_bready = 1;
        else if (seen.bvalid)
          write_response_wait--;
      end
    end
    if (!axi_awvalid)
      axi_awaddr = 12'($urandom);
    if (!axi_wvalid) begin
      axi_wdata = $urandom;
      axi_wstrb = 4'($urandom);
    end

    if (!read_active && read_requests.size() != 0) begin
      read_current = read_requests.pop_front();
      read_progress = fresh_result();
      read_active = 1;
      read_response_wait = read_current.response_delay;
    end
    if (read_active && read_progress.request_edge < 0 && !axi_arvalid) begin
      if (read_current.address_delay <= 0) begin
        axi_arvalid = 1;
        axi_araddr = read_current.addr;
      end else begin
        read_current.address_delay--;
      end
    end
    if (read_active && read_progress.request_edge >= 0 && !axi_rready) begin
      if (read_response_wait < 0)
        axi_rready = 1;
      else if (seen.rvalid && read_response_wait == 0)
        axi_rready = 1;
      else if (seen.rvalid)
        read_response_wait--;
    end
    if (!axi_arvalid)
      axi_araddr = 12'($urandom);
  endtask

  task automatic axi_abandon();
    axi_awvalid = 0;
    axi_wvalid = 0;
    axi_bready = 0;
    axi_arvalid = 0;
    axi_rready = 0;
    bvalid_waiting = 0;
    rvalid_waiting = 0;
    if (write_active)
      write_results.push_back(write_progress);
    while (write_requests.size() != 0) begin
      void'(write_requests.pop_front());
      write_results.push_back(fresh_result());
    end
    if (read_active)
      read_results.push_back(read_progress);
    while (read_requests.size() != 0) begin
      void'(read_requests.pop_front());
      read_results.push_back(fresh_result());
    end
    write_active = 0;
    read_active = 0;
  endtask

  // reset inputs

  // the masters drop their side of every transfer when they assert rst_n
  task automatic core_reset_begin();
    op_valid = 0;
    ld_valid = 0;
    st_ready = 0;
    store_waiting = 0;
    op_queue.delete();
    op_beats.delete();
    load_queue.delete();
    model.reset_core();
    for (int r = 0; r < REGS; r++) begin
      if (dirty[r])
        model.forget(r);
      dirty[r] = 0;
    end
  endtask

  task automatic apply_resets();
    if (rst_n && !request_rst_n) begin
      rst_n = 0;
      core_reset_begin();
    end else if (!rst_n && request_rst_n) begin
      rst_n = 1;
    end
    if (axi_aresetn && !request_axi_aresetn) begin
      axi_aresetn = 0;
      axi_abandon();
    end else if (!axi_aresetn && request_axi_aresetn) begin
      axi_aresetn = 1;
    end
  endtask

  // one step per clk cycle, half a cycle after the edge

  always @(negedge clk) begin
    longint at_edge;
    bit     cfg_edge;

    at_edge = edge_count;
    cfg_edge = seen.cfg_phase;

    if (trace)
      $display("edge %0d cfg %b rst %b%b aw %b%b w %b%b b %b%b ar %b%b r %b%b op %b%b ld %b%b st %b%b",
               at_edge, cfg_edge, rst_n, axi_aresetn, axi_awvalid, seen.awready, axi_wvalid,
               seen.wready, seen.bvalid, axi_bready, axi_arvalid, seen.arready, seen.rvalid,
               axi_rready, op_valid, seen.op_ready, ld_valid, seen.ld_ready, seen.st_valid,
               st_ready);
    check_resets(cfg_edge);
    check_quiet(cfg_edge);
    if (at_edge < 131072)
      core_reset_log[at_edge] = core_in_reset();
    if (armed) begin
      op_link(at_edge);
      load_link(at_edge);
      store_link(at_edge);
      if (cfg_edge) begin
        axi_write_channel(at_edge);
        axi_read_channel(at_edge);
      end
    end

    apply_resets();

    if (armed) begin
      op_drive();
      load_drive();
      store_drive();
      if (cfg_edge)
        axi_drive();
    end

    seen.op_ready = op_ready;
    seen.ld_ready = ld_ready;
    seen.st_valid = st_valid;
    seen.st_data = st_data;
    seen.awready = axi_awready;
    seen.wready = axi_wready;
    seen.bvalid = axi_bvalid;
    seen.bresp = axi_bresp;
    seen.arready = axi_arready;
    seen.rvalid = axi_rvalid;
    seen.rdata = axi_rdata;
    seen.rresp = axi_rresp;
    seen.cfg_phase = cfg_phase;

    if (edge_count > edge_limit) begin
      $display("BENCH FAIL: watchdog at edge %0d", edge_count);
      $finish;
    end
  end

  class bench_tests;

    // waiting

    task automatic cycles(int count);
      repeat (count) @(posedge clk);
    endtask

    task automatic wait_cfg_phase(bit phase);
      @(posedge clk);
      while (seen.cfg_phase != phase)
        @(posedge clk);
    endtask

    task automatic wait_links_idle();
      longint start;
      start = edge_count;
      while (op_queue.size() != 0 || load_queue.size() != 0 || model.store_queue.size() != 0) begin
        @(posedge clk);
        if (edge_count - start > 10000) begin
          fail($sformatf("links stuck: %0d operations, %0d load beats, %0d store beats left",
                         op_queue.size(), load_queue.size(), model.store_queue.size()));
          $display("BENCH FAIL");
          $finish;
        end
      end
    endtask

    // axi4-lite accesses

    task automatic axi_write_timed(logic [11:0] addr, logic [31:0] data, logic [3:0] strb,
                                   int address_delay, int data_delay, int response_delay,
                                   output axi_result_t result);
      axi_request_t request;
      int id;
      request.addr = addr;
      request.data = data;
      request.strb = strb;
      request.address_delay = address_delay;
      request.data_delay = data_delay;
      request.response_delay = response_delay;
      id = writes_issued++;
      write_requests.push_back(request);
      while (write_results.size() <= id)
        @(posedge clk);
      result = write_results[id];
    endtask

    task automatic axi_read_timed(logic [11:0] addr, int address_delay, int response_delay,
                                  output axi_result_t result);
      axi_request_t request;
      int id;
      request.addr = addr;
      request.data = '0;
      request.strb = '0;
      request.address_delay = address_delay;
      request.data_delay = 0;
      request.response_delay = response_delay;
      id = reads_issued++;
      read_requests.push_back(request);
      while (read_results.size() <= id)
        @(posedge clk);
      result = read_results[id];
    endtask

    function automatic bit address_mapped(logic [11:0] addr);
      return addr[11:2] <= 10'd8;
    endfunction

    function automatic int expected_resp(logic [11:0] addr);
      return address_mapped(addr) ? RESP_OKAY : RESP_DECERR;
    endfunction

    // effect of a completed write on the model, with the unit idle
    task automatic model_write(logic [11:0] addr, logic [31:0] data, logic [3:0] strb);
      case ({addr[11:2], 2'b00})
        ADDR_CONTROL: if (strb[0]) model.count_enable = data[0];
        ADDR_FLAGS: model.clear_flags(data[3:0]);
        ADDR_ERRORS: model.errors = 0;
        ADDR_VDOTS: model.vdots = 0;
        ADDR_LOADS: model.loads = 0;
        ADDR_STORES: model.stores = 0;
        default: ;
      endcase
    endtask

    task automatic axi_write(logic [11:0] addr, logic [31:0] data, logic [3:0] strb = 4'hF);
      axi_result_t result;
      axi_write_timed(addr, data, strb, $urandom_range(2), $urandom_range(2),
                      int'($urandom_range(3)) - 1, result);
      if (result.resp != expected_resp(addr))
        fail($sformatf("write %h: response %0d, expected %0d", addr, result.resp,
                       expected_resp(addr)));
      else if (result.resp == RESP_OKAY)
        model_write(addr, data, strb);
    endtask

    task automatic axi_read(logic [11:0] addr, output logic [31:0] data);
      axi_result_t result;
      axi_read_timed(addr, $urandom_range(2), int'($urandom_range(3)) - 1, result);
      if (result.resp != expected_resp(addr))
        fail($sformatf("read %h: response %0d, expected %0d", addr, result.resp,
                       expected_resp(addr)));
      data = result.data;
    endtask

    task automatic axi_read_expect(logic [11:0] addr, logic [31:0] expected, string name);
      logic [31:0] data;
      axi_read(addr, data);
      if (data !== expected)
        fail($sformatf("%s reads %h, expected %h", name, data, expected));
    endtask

    // checks at rest

    task automatic quiesce();
      logic [31:0] status;
      int polls;
      wait_links_idle();
      cycles(4);
      polls = 0;
      do begin
        axi_read(ADDR_STATUS, status);
        polls++;
      end while (status[0] && polls < 40);
      if (status[0])
        fail("STATUS.BUSY stays high with nothing outstanding");
      if (status[31:8] != 0 || status[3:1] != 0)
        fail($sformatf("STATUS reserved bits set: %h", status));
      if (model.flags_known && status[7:4] !== model.flags)
        fail($sformatf("STATUS flags %b, expected %b", status[7:4], model.flags));
      for (int r = 0; r < REGS; r++)
        dirty[r] = 0;
    endtask

    task automatic check_registers();
      axi_read_expect(ADDR_ID, ID_VALUE, "ID");
      axi_read_expect(ADDR_CONTROL, {31'd0, model.count_enable}, "CONTROL");
      if (model.flags_known)
        axi_read_expect(ADDR_FLAGS, {28'd0, model.flags}, "FLAGS");
      axi_read_expect(ADDR_ERRORS, model.errors, "ERRORS");
      axi_read_expect(ADDR_VDOTS, model.vdots, "VDOTS");
      axi_read_expect(ADDR_LOADS, model.loads, "LOADS");
      axi_read_expect(ADDR_STORES, model.stores, "STORES");
    endtask

    // operations

    task automatic push_op(op_t op);
      op_queue.push_back(op);
    endtask

    task automatic push_load(int vd, vector_t value);
      push_op(make_op(OP_VLOAD, vd));
      for (int b = 0; b < BEATS; b++)
        op_beats.push_back(value[BEAT_BITS*b +: BEAT_BITS]);
    endtask

    task automatic push_store(int vs);
      push_op(make_op(OP_VSTORE, vs));
    endtask

    task automatic push_scale(beat_t scales);
      push_op(make_op(OP_VSCALE, $urandom_range(31)));
      op_beats.push_back(scales);
    endtask

    task automatic store_all();
      for (int r = 0; r < REGS; r++)
        push_store(r);
    endtask

    function automatic logic [7:0] random_fp8_byte();
      logic [7:0] value;
      value = 8'($urandom);
      // keep clear of E5M2 infinity and NaN, which also covers E4M3 NaN
      if (value[6:2] == 5'h1F)
        value[6] = 0;
      return value;
    endfunction

    function automatic logic [15:0] random_bf16_half();
      logic [15:0] value;
      case ($urandom_range(19))
        0: value = {1'($urandom), 8'd0, 7'($urandom)};
        1: value = {1'($urandom), 15'd0};
        default: value = {1'($urandom), 8'($urandom_range(135, 119)), 7'($urandom)};
      endcase
      return value;
    endfunction

    function automatic logic [31:0] random_special_word();
      case ($urandom_range(11))
        0: return 32'h7F80_7F80;
        1: return 32'h0000_FF80;
        2: return 32'h7FC0_0000;
        3: return 32'h7F7F_7F7F;
        4: return 32'h7C7C_7C7C;
        5: return 32'h7F00_0000;
        6: return 32'h8000_8000;
        7: return 32'h0001_0001;
        default: return $urandom;
      endcase
    endfunction

    function automatic vector_t random_vector(int kind);
      vector_t value;
      for (int w = 0; w < REG_BITS / 32; w++) begin
        case (kind)
          KIND_BF16: value[32*w +: 32] = {random_bf16_half(), random_bf16_half()};
          KIND_FP8: value[32*w +: 32] = {random_fp8_byte(), random_fp8_byte(), random_fp8_byte(),
                                         random_fp8_byte()};
          KIND_SPECIAL: value[32*w +: 32] = ($urandom_range(3) == 0) ? random_special_word()
                                            : {random_bf16_half(), random_bf16_half()};
          default: value[32*w +: 32] = $urandom;
        endcase
      end
      return value;
    endfunction

    function automatic beat_t random_scales(int low, int high, int special_percent);
      beat_t beat;
      for (int i = 0; i < SCALE_ENTRIES * SCALES; i++) begin
        if ($urandom_range(99) < special_percent)
          beat[8*i +: 8] = ($urandom_range(1) == 0) ? 8'h00 : 8'hFF;
        else
          beat[8*i +: 8] = 8'($urandom_range(high, low));
      end
      return beat;
    endfunction

    function automatic op_t random_vdot(int vd, int vs1, int vs2, bit fp8);
      int fmt1;
      int fmt2;
      fmt1 = fp8 ? $urandom_range(2, 1) : 0;
      fmt2 = fp8 ? $urandom_range(2, 1) : 0;
      return make_vdot(vd, vs1, vs2, $urandom_range(3) == 0, fmt1, fmt2, $urandom_range(3),
                       $urandom_range(3));
    endfunction

    function automatic op_t random_illegal();
      op_t op;
      op = op_t'({$urandom, $urandom});
      if ($urandom_range(1) == 0) begin
        op.opcode = ($urandom_range(3) == 0) ? 4'd0 : 4'($urandom_range(15, 5));
      end else begin
        op.opcode = OP_VDOT;
        case ($urandom_range(3))
          0: op.fmt1 = 2'd3;
          1: op.fmt2 = 2'd3;
          2: begin
            op.fmt1 = 2'd0;
            op.fmt2 = 2'($urandom_range(3, 1));
          end
          default: begin
            op.fmt1 = 2'($urandom_range(3, 1));
            op.fmt2 = 2'd0;
          end
        endcase
      end
      return op;
    endfunction

    // start and end of a run

    task automatic start_up();
      model = new();
      for (int r = 0; r < REGS; r++)
        dirty[r] = 0;
      request_rst_n = 0;
      request_axi_aresetn = 0;
      cycles(10);
      request_rst_n = 1;
      request_axi_aresetn = 1;
      @(posedge clk);
      armed = 1;
      cycles(8);
    endtask

    task automatic finish_run();
      st_ready_percent = 100;
      quiesce();
      check_registers();
      cycles(4);
      $display("%0d operations (%0d illegal), %0d load beats, %0d store beats, %0d AXI accesses, %0d cycles",
               accept_edges.size(), illegal_edges.size(), load_edges.size(), store_edges.size(),
               write_results.size() + read_results.size(), edge_count);
      if (errors != 0) begin
        $display("BENCH FAIL: %0d errors", errors);
      end else begin
        $display("BENCH PASS");
      end
      $finish;
    endtask

    // shared steps of the runs

    task automatic load_pools();
      for (int r = 0; r < REGS; r++)
        push_load(r, random_vector(r < 16 ? KIND_FP8 : KIND_BF16));
    endtask

    // vdot on the fp8 pool (r0 to r15) or the bf16 pool (r16 to r31)
    function automatic op_t pool_vdot(bit fp8);
      int base;
      base = fp8 ? 0 : 16;
      return random_vdot(base + $urandom_range(15), base + $urandom_range(15),
                         base + $urandom_range(15), fp8);
    endfunction

    task automatic push_random_op();
      int r;
      int pick;
      r = $urandom_range(31);
      pick = $urandom_range(99);
      if (pick < 40) begin
        push_op(pool_vdot($urandom_range(1)));
      end else if (pick < 58) begin
        push_load(r, random_vector(r < 16 ? KIND_FP8 : ($urandom_range(5) == 0 ? KIND_SPECIAL
                                                                                : KIND_BF16)));
      end else if (pick < 80) begin
        push_store(r);
      end else if (pick < 85) begin
        push_scale(random_scales(110, 140, 2));
      end else if (pick < 92) begin
        push_op(random_illegal());
      end else begin
        op_t op;
        op = pool_vdot($urandom_range(1));
        op.ignored = {$urandom, 4'($urandom)};
        push_op(op);
      end
    endtask

    task automatic wait_queue_below(int depth);
      while (op_queue.size() >= depth)
        @(posedge clk);
    endtask

    task automatic wait_count(ref longint log [$], input int target, input int limit);
      longint start;
      start = edge_count;
      while (log.size() < target && edge_count - start < limit)
        @(posedge clk);
    endtask

    // assert the chosen resets for length cycles of clk
    task automatic pulse_reset(bit core, bit axi, int length);
      if (core)
        request_rst_n = 0;
      if (axi)
        request_axi_aresetn = 0;
      cycles(length);
      request_rst_n = 1;
      request_axi_aresetn = 1;
    endtask

    function automatic int illegal_until(int first, longint at_edge);
      int count;
      count = 0;
      for (int i = first; i < illegal_edges.size(); i++)
        if (illegal_edges[i] <= at_edge)
          count++;
      return count;
    endfunction

    function automatic int accepted_until(int first, longint at_edge, logic [3:0] opcode);
      int count;
      count = 0;
      for (int i = first; i < accept_edges.size(); i++)
        if (accept_edges[i] <= at_edge && accepted_ops[i].opcode == opcode && op_legal(accepted_ops[i]))
          count++;
      return count;
    endfunction

    // 0 when the core reset missed the access, 2 when it covered it, else 1
    function automatic int core_reset_overlap(axi_result_t result);
      int covered;
      int total;
      longint from;
      longint to;
      from = result.request_edge - 4;
      to = (result.valid_edge >= 0) ? result.valid_edge : result.response_edge;
      if (from < 0 || to < 0)
        return 1;
      covered = 0;
      total = 0;
      for (longint e = from; e <= to; e++) begin
        total++;
        if (core_reset_log[e])
          covered++;
      end
      if (covered == 0)
        return 0;
      covered = 0;
      total = 0;
      for (longint e = result.request_edge; e <= to; e++) begin
        total++;
        if (core_reset_log[e])
          covered++;
      end
      return (covered == total) ? 2 : 1;
    endfunction

    // a cancelled operation that still ran would overwrite these fresh loads
    task automatic after_core_reset();
      for (int r = 0; r < REGS; r++)
        if (!model.known[r])
          push_load(r, random_vector(r < 16 ? KIND_FP8 : KIND_BF16));
      cycles(6);
      quiesce();
      check_registers();
      // every scale is 127 again
      push_op(make_vdot(3, 1, 2, 1, 1, 2, $urandom_range(3), $urandom_range(3)));
      push_store(3);
      store_all();
      quiesce();
    endtask

    // workload

    // the first beat of a VDOT taken into an idle unit issues a fixed time after
    // its acceptance, and a VSTORE queued behind the last VDOT issues in the
    // cycle after that VDOT's last beat and sends its first beat a fixed time
    // later. the span from the first acceptance to that store beat is taken for
    // one VDOT and for the chain, so their difference plus the eight beats of
    // the single VDOT counts the cycles from the first beat issued to the last.
    task automatic measure_chain(bit fp8, int operations, output longint span);
      int first_op;
      int first_store;
      int accumulator;
      int base;
      int fmt1;
      int fmt2;

      accumulator = fp8 ? 0 : 4;
      base = fp8 ? 1 : 17;
      quiesce();
      first_op = accept_edges.size();
      first_store = store_edges.size();
      for (int i = 0; i < operations; i++) begin
        fmt1 = fp8 ? 1 + (i % 2) : 0;
        fmt2 = fp8 ? 1 + ((i / 2) % 2) : 0;
        push_op(make_vdot(accumulator, base + 4 * (i % 4), base + 1 + 4 * ((i / 4) % 4), i == 0,
                          fmt1, fmt2, i % 4, (i / 3) % 4));
      end
      push_store(3);
      push_store(accumulator);
      wait_links_idle();
      span = store_edges[first_store] - accept_edges[first_op];
    endtask

    task automatic test_workload();
      longint reference;
      longint chain;
      longint span;
      real    rate;

      start_up();
      for (int i = 0; i < 4; i++) begin
        push_load(1 + 4 * i, random_vector(KIND_FP8));
        push_load(2 + 4 * i, random_vector(KIND_FP8));
        push_load(17 + 4 * i, random_vector(KIND_BF16));
        push_load(18 + 4 * i, random_vector(KIND_BF16));
      end
      push_load(3, random_vector(KIND_RAW));
      push_scale(random_scales(118, 136, 0));

      measure_chain(1, 1, reference);
      measure_chain(1, 256, chain);
      span = chain - reference + BEATS;
      rate = real'(FP8_PRODUCTS * BEATS * 256) / real'(span);
      $display("fp8 chain: %0d beats in %0d cycles", BEATS * 256, span);
      $display("FIGURE fp8_macs_per_lane_cycle %0.3f", rate);

      measure_chain(0, 1, reference);
      measure_chain(0, 256, chain);
      span = chain - reference + BEATS;
      rate = real'(BF16_PRODUCTS * BEATS * 256) / real'(span);
      $display("bf16 chain: %0d beats in %0d cycles", BEATS * 256, span);
      $display("FIGURE bf16_macs_per_lane_cycle %0.3f", rate);
    endtask

    // loads and stores

    task automatic test_loads_stores();
      int          r;
      int          first;
      logic [31:0] status;
      logic [31:0] stalls_before;
      logic [31:0] stalls_after;

      start_up();
      ld_gap_percent = 30;
      st_ready_percent = 60;
      for (int i = 0; i < REGS; i++)
        push_load(i, random_vector(KIND_RAW));
      store_all();
      quiesce();

      // hazards between neighbours on the links
      for (int i = 0; i < 160; i++) begin
        r = $urandom_range(31);
        case ($urandom_range(5))
          0: push_load(r, random_vector(KIND_RAW));
          1: push_store(r);
          2: begin
            push_load(r, random_vector(KIND_RAW));
            push_store(r);
          end
          3: begin
            push_store(r);
            push_load(r, random_vector(KIND_RAW));
          end
          4: begin
            push_load(r, random_vector(KIND_RAW));
            push_load(r, random_vector(KIND_RAW));
            push_store(r);
          end
          default: begin
            push_store(r);
            push_store(r ^ 1);
            push_store(r);
          end
        endcase
        if (i % 20 == 0) begin
          ld_gap_percent = $urandom_range(3) * 25;
          st_ready_percent = 10 + $urandom_range(3) * 30;
        end
        wait_queue_below(12);
      end
      quiesce();

      // full rate on both links
      ld_gap_percent = 0;
      st_ready_percent = 100;
      first = load_edges.size();
      push_load(6, random_vector(KIND_RAW));
      wait_links_idle();
      for (int b = 1; b < BEATS; b++)
        if (load_edges[first + b] != load_edges[first + b - 1] + 1)
          fail($sformatf("load beat %0d taken %0d cycles after the one before", b,
                         load_edges[first + b] - load_edges[first + b - 1]));
      first = store_edges.size();
      push_store(6);
      push_store(7);
      wait_links_idle();
      for (int b = 1; b < 2 * BEATS; b++)
        if (store_edges[first + b] != store_edges[first + b - 1] + 1)
          fail($sformatf("store beat %0d sent %0d cycles after the one before", b,
                         store_edges[first + b] - store_edges[first + b - 1]));
      quiesce();

      // a full store buffer holds the next VSTORE
      st_ready_percent = 0;
      first = store_edges.size();
      push_store(10);
      push_store(11);
      push_store(12);
      cycles(40);
      axi_read(ADDR_STATUS, status);
      if (!status[0])
        fail("STATUS.BUSY low with stores held");
      axi_read(ADDR_STALLS, stalls_before);
      cycles(30);
      axi_read(ADDR_STALLS, stalls_after);
      if (stalls_after - stalls_before < 20)
        fail($sformatf("STALLS rose by %0d in 30 cycles of a VSTORE waiting for the store buffer",
                       stalls_after - stalls_before));
      if (store_edges.size() != first)
        fail("store beats sent with st_ready low");
      st_ready_percent = 100;
      wait_links_idle();

      // a VLOAD waits for its beats
      ld_gap_percent = 100;
      push_load(13, random_vector(KIND_RAW));
      cycles(30);
      axi_read(ADDR_STATUS, status);
      if (!status[0])
        fail("STATUS.BUSY low with a VLOAD waiting for data");
      ld_gap_percent = 50;
      push_store(13);
      quiesce();

      // stalls stop with the unit idle
      axi_read(ADDR_STALLS, stalls_before);
      cycles(40);
      axi_read(ADDR_STALLS, stalls_after);
      if (stalls_after != stalls_before)
        fail("STALLS counts with the unit idle");

      store_all();
    endtask

    // every lane and DPU position

    // element 2l+u of a beat lies in lane l and is worked on by DPU u
    function automatic int element_index(int beat, int position);
      return POSITIONS * beat + position;
    endfunction

    function automatic logic [7:0] e4m3_power(int k);
      if (k >= -6)
        return 8'((k + 7) << 3);
      return 8'(1 << (k + 9));
    endfunction

    // E4M3 sums with the leading one at each bit from 0 to 35, then zeros
    // below bit 32, C = -2^16 cancels the product 2^16 exactly and a third
    // product 2^(L-15) is left, and bit 0 is a lone jam bit from 2^-16
    task automatic e4m3_case(int index, bit negative, int serial, output logic [31:0] a,
                             output logic [31:0] b, output logic [31:0] c);
      int power;
      a = '0;
      b = '0;
      c = '0;
      if (index < 32) begin
        power = (index == 0) ? -16 : index - 15;
        a = {16'd0, e4m3_power(power >>> 1), 8'h78};
        b = {16'd0, e4m3_power(power - (power >>> 1)), 8'h78};
        c = 32'hC780_0000;
      end else begin
        case (index)
          32: begin
            a = 32'h0000_003C;
            b = 32'h0000_003C;
          end
          33: begin
            a = 32'h0000_3C3C;
            b = 32'h0000_3C3C;
          end
          34: begin
            a = 32'h3C3C_3C3C;
            b = 32'h3C3C_3C3C;
          end
          35: begin
            a = 32'h3F3F_3F3F;
            b = 32'h3F3F_3F3F;
            c = 32'h407F_FFFF;
          end
          36: begin
            a = 32'h0000_0078;
            b = 32'h0000_0078;
            c = 32'hC780_0000;
          end
          37: begin
            a = 32'h8080_8080;
            c = 32'h8000_0000;
          end
          38: begin
            a = 32'h8080_8000;
            c = 32'h8000_0000;
          end
          default: c = (serial % 2 == 0) ? 32'h3FC0_0000 + 32'(serial) : 32'h0001_2345 + 32'(serial);
        endcase
      end
      if (negative && index < 36) begin
        a = a ^ 32'h8080_8080;
        c[31] = ~c[31];
      end
    endtask

    // E4M3 by E5M2 with NaN, infinities, invalid sums and signed zeros
    task automatic mixed_case(int index, output logic [31:0] a, output logic [31:0] b,
                              output logic [31:0] c);
      a = '0;
      b = '0;
      c = '0;
      case (index)
        0: begin
          a = 32'h0000_007F;
          b = 32'h0000_003C;
        end
        1: begin
          a = 32'h0000_0038;
          b = 32'h0000_007D;
        end
        2: begin
          a = 32'h0000_0038;
          b = 32'h0000_007C;
          c = 32'h3F80_0000;
        end
        3: begin
          a = 32'h0000_00B8;
          b = 32'h0000_007C;
          c = 32'h3F80_0000;
        end
        4: b = 32'h0000_007C;
        5: begin
          a = 32'h0000_38B8;
          b = 32'h0000_7C7C;
        end
        6: begin
          a = 32'h0000_00B8;
          b = 32'h0000_007C;
          c = 32'h7F80_0000;
        end
        7: begin
          a = 32'h0000_0038;
          b = 32'h0000_003C;
          c = 32'hFF80_0000;
        end
        8: c = 32'h7F80_0001;
        9: begin
          a = 32'h0000_0038;
          b = 32'h0000_007C;
          c = 32'h7F80_0000;
        end
        10: a = 32'h0000_0080;
        11: begin
          a = 32'h8080_8080;
          c = 32'h8000_0000;
        end
        12: begin
          a = 32'h0000_0040;
          b = 32'h0000_003C;
          c = 32'h3F80_0000;
        end
        13: begin
          a = 32'h0000_0001;
          b = 32'h0000_0001;
        end
        14: c = 32'h0000_0123;
        default: begin
          a = 32'h0000_0001;
          b = 32'h0000_0001;
          c = 32'h8080_0000;
        end
      endcase
    endtask

    // BF16 at both ends of the range
    task automatic bf16_case(int index, output logic [31:0] a, output logic [31:0] b,
                             output logic [31:0] c);
      a = '0;
      b = '0;
      c = '0;
      case (index)
        0: begin
          a = 32'h7F7F_7F7F;
          b = 32'h4000_4000;
        end
        1: begin
          a = 32'h7F7F_7F7F;
          b = 32'hC000_C000;
        end
        2: begin
          a = 32'h0000_3F80;
          b = 32'h0000_3F80;
          c = 32'h7F7F_FFFF;
        end
        3: begin
          a = 32'h0000_7300;
          b = 32'h0000_3F80;
          c = 32'h7F7F_FFFF;
        end
        4: begin
          a = 32'h0000_0081;
          b = 32'h0000_3401;
        end
        5: begin
          a = 32'h0000_0080;
          b = 32'h0000_3F00;
        end
        6: begin
          a = 32'h0000_0080;
          b = 32'h0000_33C0;
          c = 32'h007F_FFFF;
        end
        7: begin
          a = 32'h0000_BF80;
          b = 32'h0000_3F80;
          c = 32'h3F80_0000;
        end
        8: begin
          a = 32'h8000_8000;
          b = 32'h3F80_3F80;
          c = 32'h8000_0000;
        end
        9: begin
          a = 32'h0000_7FC1;
          b = 32'h0000_3F80;
        end
        10: a = 32'h0000_7F80;
        11: begin
          a = 32'h0000_3F80;
          b = 32'h0000_3080;
          c = 32'h3F80_0000;
        end
        12: begin
          a = 32'h0000_3FC0;
          b = 32'h0000_4040;
        end
        13: begin
          a = 32'h0000_8D80;
          b = 32'h0000_3F80;
          c = 32'h7180_0000;
        end
        14: begin
          a = 32'h0000_0001;
          b = 32'h0000_3F80;
          c = 32'h0000_0400;
        end
        default: begin
          a = 32'h0000_3F81;
          b = 32'h0000_3F80;
          c = 32'hBF80_0000;
        end
      endcase
    endtask

    // each position takes every case of a group over the VDOTs of the group
    task automatic position_cases(int group);
      vector_t     sources1;
      vector_t     sources2;
      vector_t     accumulators;
      logic [31:0] a;
      logic [31:0] b;
      logic [31:0] c;
      int          count;
      int          index;
      int          j;
      int          lead;
      int          fmt1;
      int          fmt2;
      bit          reached [POSITIONS][36];
      dpu_result_t result;

      count = (group == 0) ? E4M3_CASES : (group == 1) ? MIXED_CASES : BF16_CASES;
      fmt1 = (group == 2) ? 0 : 1;
      fmt2 = (group == 0) ? 1 : (group == 1) ? 2 : 0;
      foreach (reached[p, l])
        reached[p][l] = 0;

      for (int round = 0; round < (count + BEATS - 1) / BEATS; round++) begin
        for (int beat = 0; beat < BEATS; beat++) begin
          for (int position = 0; position < POSITIONS; position++) begin
            index = (BEATS * round + beat + position) % count;
            j = element_index(beat, position);
            case (group)
              0: e4m3_case(index, (beat + round) % 2 == 1, j, a, b, c);
              1: mixed_case(index, a, b, c);
              default: bf16_case(index, a, b, c);
            endcase
            sources1[32*j +: 32] = a;
            sources2[32*j +: 32] = b;
            accumulators[32*j +: 32] = c;
            result = dpu_evaluate(a, b, c, 0, 2'(fmt1), 2'(fmt2), 8'd127, 8'd127, lead);
            if (lead >= 0 && lead < 36)
              reached[position][lead] = 1;
          end
        end
        push_load(20, accumulators);
        push_load(21, sources1);
        push_load(22, sources2);
        push_op(make_vdot(20, 21, 22, 0, fmt1, fmt2, round % 4, (round + 1) % 4));
        push_store(20);
      end

      // the E4M3 group must put the leading one at every place in every position
      if (group == 0)
        foreach (reached[p, l])
          if (!reached[p][l])
            fail($sformatf("position %0d never has the leading one of the sum at bit %0d", p, l));
    endtask

    task automatic test_positions();
      push_scale({BEAT_BITS / 8{8'd127}});
      for (int group = 0; group < 3; group++)
        position_cases(group);
      quiesce();
    endtask

    // each flag raised by one element alone, at every position from first on
    task automatic flag_positions(int first = 0);
      logic [31:0] trigger [4];
      logic [31:0] partner [4];
      logic [3:0]  raised [4];
      vector_t     sources1;
      vector_t     sources2;
      int          j;

      // invalid, overflow, underflow and inexact, all BF16
      trigger[0] = 32'h0000_7F80;
      partner[0] = 32'h0000_0000;
      raised[0] = 4'b0001;
      trigger[1] = 32'h7F7F_7F7F;
      partner[1] = 32'h4000_4000;
      raised[1] = 4'b1010;
      trigger[2] = 32'h0000_0081;
      partner[2] = 32'h3401_3401;
      raised[2] = 4'b1100;
      trigger[3] = 32'h3080_3F80;
      partner[3] = 32'h3F80_3F80;
      raised[3] = 4'b1000;

      for (int flag = 0; flag < 4; flag++) begin
        sources2 = {ELEMENTS{partner[flag]}};
        push_load(22, sources2);
        for (int position = first; position < POSITIONS; position++) begin
          j = element_index((position + flag) % BEATS, position);
          sources1 = '0;
          sources1[32*j +: 32] = trigger[flag];
          push_load(21, sources1);
          quiesce();
          axi_write(ADDR_FLAGS, 32'hF);
          push_op(make_vdot(20, 21, 22, 1, 0, 0, 0, 0));
          push_store(20);
          quiesce();
          if (model.flags != raised[flag])
            fail($sformatf("flag case %0d gives model flags %b", flag, model.flags));
          axi_read_expect(ADDR_FLAGS, {28'd0, model.flags},
                          $sformatf("FLAGS from lane %0d DPU %0d alone", position / 2, position % 2));
        end
      end
      axi_write(ADDR_FLAGS, 32'hF);
    endtask

    // scales

    task automatic test_scales();
      int    accumulator;
      op_t   op;
      beat_t scales;
      int    values [$];

      start_up();
      for (int r = 0; r < 16; r++)
        if (r % 4 != 0)
          push_load(r, random_vector(KIND_FP8));
      for (int r = 16; r < 32; r++)
        push_load(r, random_vector(KIND_BF16));

      for (int round = 0; round < 14; round++) begin
        ld_gap_percent = (round % 3) * 30;
        // a different scale for each block and entry
        values.delete();
        for (int i = 0; i < SCALE_ENTRIES * SCALES; i++)
          values.push_back(96 + i);
        values.shuffle();
        for (int i = 0; i < SCALE_ENTRIES * SCALES; i++)
          scales[8*i +: 8] = 8'(values[i]);
        if (round % 4 == 3)
          scales = random_scales(0, 254, 6);
        push_scale(scales);

        for (int i = 0; i < 5; i++) begin
          accumulator = 4 * $urandom_range(3);
          op = make_vdot(accumulator, 1 + 4 * $urandom_range(3) + $urandom_range(2),
                         1 + 4 * $urandom_range(3) + $urandom_range(2), $urandom_range(1),
                         $urandom_range(2, 1), $urandom_range(2, 1), $urandom_range(3),
                         $urandom_range(3));
          push_op(op);
        end

        // VDOT, VSCALE and VDOT back to back on one accumulator
        op = make_vdot(0, 5, 6, 1, 1, 2, round % 4, (round + 1) % 4);
        push_op(op);
        push_scale(random_scales(100, 150, 0));
        op.clear = 0;
        op.sel1 = 2'(3 - round % 4);
        push_op(op);
        push_store(0);

        // a BF16 VDOT ignores the scales
        push_op(make_vdot(16 + 4 * $urandom_range(3), 17, 18, $urandom_range(1), 0, 0,
                          $urandom_range(3), $urandom_range(3)));

        for (int r = 0; r < 16; r += 4)
          push_store(r);
        wait_queue_below(8);
      end

      // all-NaN scales, then BF16 work, then fresh scales
      push_scale({BEAT_BITS{1'b1}});
      push_op(make_vdot(20, 21, 22, 1, 0, 0, 1, 2));
      push_op(make_vdot(8, 9, 10, 1, 1, 1, 1, 2));
      push_store(20);
      push_store(8);
      push_scale(random_scales(120, 130, 0));
      push_op(make_vdot(8, 9, 10, 0, 2, 1, 3, 0));
      push_store(8);
      quiesce();
      test_positions();
      store_all();
    endtask

    // bank conflicts

    // a register of the pool in the given bank, other than those listed
    function automatic int pick_register(int base, int bank, int avoid1, int avoid2);
      int r;
      do
        r = base + bank + 4 * $urandom_range(3);
      while (r == avoid1 || r == avoid2);
      return r;
    endfunction

    function automatic op_t pattern_vdot(int pattern, bit fp8, bit clear);
      int base;
      int banks [3];
      int vd;
      int vs1;
      int vs2;

      base = fp8 ? 0 : 16;
      banks[0] = $urandom_range(3);
      banks[1] = (banks[0] + 1 + $urandom_range(2)) % 4;
      do
        banks[2] = $urandom_range(3);
      while (banks[2] == banks[0] || banks[2] == banks[1]);
      case (pattern)
        0: begin
          vd = pick_register(base, banks[0], -1, -1);
          vs1 = pick_register(base, banks[1], -1, -1);
          vs2 = pick_register(base, banks[2], -1, -1);
        end
        1: begin
          vd = pick_register(base, banks[0], -1, -1);
          vs1 = pick_register(base, banks[1], -1, -1);
          vs2 = pick_register(base, banks[1], vs1, -1);
        end
        2: begin
          vd = pick_register(base, banks[0], -1, -1);
          vs1 = pick_register(base, banks[0], vd, -1);
          vs2 = pick_register(base, banks[1], -1, -1);
        end
        3: begin
          vd = pick_register(base, banks[0], -1, -1);
          vs1 = pick_register(base, banks[1], -1, -1);
          vs2 = pick_register(base, banks[0], vd, -1);
        end
        4: begin
          vd = pick_register(base, banks[0], -1, -1);
          vs1 = pick_register(base, banks[0], vd, -1);
          vs2 = pick_register(base, banks[0], vd, vs1);
        end
        5: begin
          vd = pick_register(base, banks[0], -1, -1);
          vs1 = vd;
          vs2 = pick_register(base, banks[1], -1, -1);
        end
        6: begin
          vd = pick_register(base, banks[0], -1, -1);
          vs1 = pick_register(base, banks[1], -1, -1);
          vs2 = vd;
        end
        7: begin
          vd = pick_register(base, banks[0], -1, -1);
          vs1 = pick_register(base, banks[1], -1, -1);
          vs2 = vs1;
        end
        8: begin
          vd = pick_register(base, banks[0], -1, -1);
          vs1 = vd;
          vs2 = vd;
        end
        9: begin
          vd = pick_register(base, banks[0], -1, -1);
          vs1 = vd;
          vs2 = pick_register(base, banks[0], vd, -1);
        end
        10: begin
          vd = pick_register(base, banks[0], -1, -1);
          vs1 = pick_register(base, banks[0], vd, -1);
          vs2 = vs1;
        end
        default: begin
          vd = pick_register(base, banks[0], -1, -1);
          vs1 = pick_register(base, banks[0], vd, -1);
          vs2 = vd;
        end
      endcase
      return make_vdot(vd, vs1, vs2, clear, fp8 ? $urandom_range(2, 1) : 0,
                       fp8 ? $urandom_range(2, 1) : 0, $urandom_range(3), $urandom_range(3));
    endfunction

    task automatic test_banks();
      op_t op;
      op_t next;
      int  r;

      start_up();
      load_pools();
      quiesce();

      for (int pattern = 0; pattern < 12; pattern++) begin
        for (int variant = 0; variant < 8; variant++) begin
          ld_gap_percent = (variant % 2) * 40;
          op = pattern_vdot(pattern, variant % 2, variant / 4);
          push_op(op);
          case (variant % 4)
            0: begin
              next = op;
              next.clear = 0;
              push_op(next);
            end
            1: push_store(op.vd);
            2: begin
              push_load(op.vd, random_vector(op.fmt1 == 0 ? KIND_BF16 : KIND_FP8));
              next = op;
              next.clear = 0;
              push_op(next);
            end
            default: begin
              push_load(pick_register(op.fmt1 == 0 ? 16 : 0, op.vd % 4, op.vd, -1),
                        random_vector(op.fmt1 == 0 ? KIND_BF16 : KIND_FP8));
              push_op(make_vdot(op.vs1, op.vd, op.vs2, 0, op.fmt1, op.fmt2, 0, 0));
            end
          endcase
          push_store(op.vd);
        end
        if (pattern % 3 == 2) begin
          quiesce();
          load_pools();
        end
      end
      quiesce();
      store_all();
      quiesce();

      // dense traffic over two registers a bank
      ld_gap_percent = 0;
      for (int i = 0; i < 300; i++) begin
        r = $urandom_range(7);
        case ($urandom_range(9))
          0, 1: push_load(r, random_vector(KIND_FP8));
          2: push_store(r);
          default: push_op(make_vdot(r, $urandom_range(7), $urandom_range(7), $urandom_range(3) == 0,
                                     $urandom_range(2, 1), $urandom_range(2, 1), 0, 0));
        endcase
        if (i % 40 == 39)
          for (int k = 0; k < 8; k++)
            push_load(k, random_vector(KIND_FP8));
        wait_queue_below(12);
      end
      quiesce();
      store_all();
    endtask

    // illegal operations

    task automatic test_illegal();
      int          first;
      int          count;
      int          low;
      int          high;
      logic [31:0] value;
      axi_result_t result;
      axi_result_t write;
      op_t         op;

      start_up();
      load_pools();
      quiesce();
      check_registers();

      // back to back at the link rate, with ERRORS read as it counts
      for (int phase = 1; phase >= 0; phase--) begin
        wait_cfg_phase(phase);
        first = illegal_edges.size();
        for (int i = 0; i < 400; i++)
          push_op(random_illegal());
        cycles(3);
        for (int i = 0; i < 8; i++) begin
          axi_read_timed(ADDR_ERRORS, i % 3, i % 2, result);
          count = illegal_edges.size() - first;
          low = illegal_until(first, result.request_edge - 24);
          high = illegal_until(first, result.response_edge);
          if (result.resp != RESP_OKAY)
            fail($sformatf("ERRORS read response %0d", result.resp));
          else if (result.data < 32'(model.errors - count + low)
                   || result.data > 32'(model.errors - count + high))
            fail($sformatf("ERRORS read %0d while counting, expected %0d to %0d", result.data,
                           model.errors - count + low, model.errors - count + high));
          cycles($urandom_range(7));
        end
        wait_links_idle();
        if (illegal_edges[first + 399] - illegal_edges[first] > 399 + 12)
          fail($sformatf("400 illegal operations took %0d cycles",
                         illegal_edges[first + 399] - illegal_edges[first]));
        axi_read_expect(ADDR_ERRORS, model.errors, "ERRORS");
      end

      // cleared as it counts, in both phases
      for (int phase = 1; phase >= 0; phase--) begin
        wait_cfg_phase(phase);
        first = illegal_edges.size();
        for (int i = 0; i < 300; i++)
          push_op(random_illegal());
        cycles(60 + phase);
        axi_write_timed(ADDR_ERRORS, $urandom, 4'($urandom), phase, 1 - phase, 0, write);
        wait_links_idle();
        quiesce();
        axi_read(ADDR_ERRORS, value);
        count = illegal_edges.size() - first;
        low = count - illegal_until(first, write.response_edge);
        high = count - illegal_until(first, write.request_edge - 24);
        if (write.resp != RESP_OKAY)
          fail($sformatf("ERRORS write response %0d", write.resp));
        if (value < 32'(low) || value > 32'(high) || value == 0)
          fail($sformatf("ERRORS %0d after a clear while counting, expected %0d to %0d", value,
                         low, high));
        model.errors = value;
      end

      // random format fields and ignored bits
      for (int i = 0; i < 400; i++) begin
        case ($urandom_range(5))
          0, 1: push_op(random_illegal());
          2: begin
            op = pool_vdot($urandom_range(1));
            op.ignored = {$urandom, 4'($urandom)};
            push_op(op);
          end
          3: begin
            op = make_op(OP_VLOAD, $urandom_range(31));
            op.ignored = {$urandom, 4'($urandom)};
            op[27:9] = 19'($urandom);
            push_op(op);
            for (int b = 0; b < BEATS; b++)
              op_beats.push_back(random_beat());
          end
          4: begin
            op = make_op(OP_VSTORE, $urandom_range(31));
            op[63:9] = {$urandom, 23'($urandom)};
            push_op(op);
          end
          default: begin
            op = make_op(OP_VSCALE, $urandom_range(31));
            op[63:9] = {$urandom, 23'($urandom)};
            push_op(op);
            op_beats.push_back(random_scales(110, 140, 2));
          end
        endcase
        if (i % 50 == 0)
          ld_gap_percent = $urandom_range(1) * 30;
        wait_queue_below(12);
      end
      quiesce();
      store_all();
    endtask

    // axi4-lite

    // a read pending with a write is answered two cfg_clk cycles after it
    task automatic check_read_after_write(axi_result_t write, axi_result_t read, int edges = 4);
      if (read.valid_edge - write.valid_edge != edges)
        fail($sformatf("read answered %0d clk cycles after the write it waited for",
                       read.valid_edge - write.valid_edge));
    endtask

    task automatic simultaneous(logic [11:0] addr, logic [31:0] data, logic [3:0] strb,
                                output axi_result_t write, output axi_result_t read);
      fork
        axi_write_timed(addr, data, strb, 0, 0, $urandom_range(2), write);
        axi_read_timed(addr, 0, $urandom_range(2), read);
      join
      if (write.resp != RESP_OKAY || read.resp != RESP_OKAY)
        fail($sformatf("simultaneous access to %h: responses %0d and %0d", addr, write.resp,
                       read.resp));
      check_read_after_write(write, read);
    endtask

    task automatic counter_clear_while_counting(logic [11:0] addr, logic [3:0] opcode);
      int          first;
      int          count;
      int          low;
      int          high;
      logic [31:0] value;
      axi_result_t write;

      first = accept_edges.size();
      for (int i = 0; i < 60; i++) begin
        if (opcode == OP_VDOT)
          push_op(make_vdot(4 * $urandom_range(3), 1, 2, 0, 1, 1, 0, 0));
        else if (opcode == OP_VSTORE)
          push_store($urandom_range(31));
        else
          push_load(1 + 4 * $urandom_range(3), random_vector(KIND_FP8));
      end
      cycles(150);
      axi_write_timed(addr, 0, 4'h0, 0, 0, 0, write);
      quiesce();
      axi_read(addr, value);
      count = accepted_until(first, 64'h7FFF_FFFF_FFFF, opcode);
      low = count - accepted_until(first, write.response_edge, opcode);
      high = count - accepted_until(first, write.request_edge - 100, opcode);
      if (write.resp != RESP_OKAY)
        fail($sformatf("write to %h: response %0d", addr, write.resp));
      if (value < 32'(low) || value > 32'(high))
        fail($sformatf("counter %h holds %0d after a clear while counting, expected %0d to %0d",
                       addr, value, low, high));
      case (opcode)
        OP_VDOT: model.vdots = value;
        OP_VSTORE: model.stores = value;
        default: model.loads = value;
      endcase
    endtask

    task automatic test_axi();
      logic [11:0] unmapped [] = '{12'h024, 12'h028, 12'h02C, 12'h030, 12'h040, 12'h100,
                                   12'h3FC, 12'h800, 12'hFFC, 12'h025, 12'hFFF};
      logic [11:0] mapped [] = '{ADDR_ID, ADDR_CONTROL, ADDR_STATUS, ADDR_FLAGS, ADDR_ERRORS,
                                 ADDR_VDOTS, ADDR_LOADS, ADDR_STORES, ADDR_STALLS};
      logic [31:0] value;
      logic [31:0] stalls;
      longint      release_edge;
      axi_result_t write;
      axi_result_t read;
      vector_t     big;
      vector_t     infinite;
      vector_t     tiny;

      start_up();

      // reset values, at every byte offset
      foreach (mapped[i]) begin
        for (int offset = 0; offset < 4; offset++) begin
          axi_read(mapped[i] | 12'(offset), value);
          case (mapped[i])
            ADDR_ID: if (value !== ID_VALUE) fail($sformatf("ID reads %h", value));
            ADDR_CONTROL: if (value !== 32'd1) fail($sformatf("CONTROL reads %h after reset", value));
            default: if (value !== 32'd0)
              fail($sformatf("register %h reads %h after reset", mapped[i], value));
          endcase
        end
      end

      // read-only registers ignore writes
      axi_write(ADDR_ID, 32'hFFFF_FFFF);
      axi_write(ADDR_STATUS, 32'hFFFF_FFFF);
      axi_read_expect(ADDR_ID, ID_VALUE, "ID");
      axi_read_expect(ADDR_STATUS, 32'd0, "STATUS");

      // CONTROL honours strobe 0 only
      axi_write(ADDR_CONTROL, 32'd0, 4'hF);
      axi_read_expect(ADDR_CONTROL, 32'd0, "CONTROL");
      axi_write(ADDR_CONTROL, 32'hFFFF_FFFF, 4'b1110);
      axi_read_expect(ADDR_CONTROL, 32'd0, "CONTROL");
      axi_write(ADDR_CONTROL, 32'hFFFF_FFFF, 4'b0001);
      axi_read_expect(ADDR_CONTROL, 32'd1, "CONTROL");
      axi_write(ADDR_CONTROL, 32'hFFFF_FFFE, 4'b0001);
      axi_read_expect(ADDR_CONTROL, 32'd0, "CONTROL");
      axi_write(ADDR_CONTROL, 32'd1, 4'b0001);
      axi_read_expect(ADDR_CONTROL, 32'd1, "CONTROL");

      // address before data, data before address, both together
      for (int i = 0; i < 12; i++) begin
        int address_delay;
        int data_delay;
        address_delay = (i % 3 == 1) ? 1 + $urandom_range(4) : 0;
        data_delay = (i % 3 == 0) ? 1 + $urandom_range(4) : 0;
        axi_write_timed(ADDR_CONTROL, 32'(i % 2), 4'h1, address_delay, data_delay,
                        int'($urandom_range(6)) - 1, write);
        if (write.resp != RESP_OKAY)
          fail($sformatf("CONTROL write response %0d", write.resp));
        model.count_enable = i % 2;
        axi_read_timed(ADDR_CONTROL, $urandom_range(3), int'($urandom_range(6)) - 1, read);
        if (read.resp != RESP_OKAY || read.data !== 32'(i % 2))
          fail($sformatf("CONTROL reads %h (response %0d), expected %0d", read.data, read.resp,
                         i % 2));
      end
      axi_write(ADDR_CONTROL, 32'd1);

      // write and read of one register together: the read sees the write
      for (int i = 0; i < 8; i++) begin
        simultaneous(ADDR_CONTROL, 32'(i % 2 == 0 ? 0 : 1), 4'hF, write, read);
        model.count_enable = (i % 2 != 0);
        if (read.data !== 32'(i % 2 == 0 ? 0 : 1))
          fail($sformatf("CONTROL read with its write returns %h", read.data));
        cycles(i);
      end
      axi_write(ADDR_CONTROL, 32'd1);
      for (int i = 0; i < 5; i++)
        push_op(random_illegal());
      quiesce();
      axi_read_expect(ADDR_ERRORS, 32'd5, "ERRORS");
      simultaneous(ADDR_ERRORS, 32'hFFFF_FFFF, 4'h0, write, read);
      model.errors = 0;
      if (read.data !== 32'd0)
        fail($sformatf("ERRORS read with its clear returns %0d", read.data));

      // unmapped addresses answer DECERR and change nothing
      foreach (unmapped[i]) begin
        axi_write(unmapped[i], 32'hFFFF_FFFF);
        axi_read(unmapped[i], value);
      end
      check_registers();
      axi_read_expect(ADDR_STALLS, 32'd0, "STALLS");

      // counting stops with COUNT_ENABLE low, except for ERRORS
      load_pools();
      quiesce();
      check_registers();
      axi_write(ADDR_STALLS, 32'd0);
      axi_write(ADDR_CONTROL, 32'd0);
      for (int i = 0; i < 20; i++)
        push_random_op();
      st_ready_percent = 0;
      push_store(1);
      push_store(2);
      cycles(60);
      st_ready_percent = 100;
      quiesce();
      check_registers();
      axi_read_expect(ADDR_STALLS, 32'd0, "STALLS");
      axi_write(ADDR_CONTROL, 32'd1);
      st_ready_percent = 0;
      push_store(1);
      push_store(2);
      cycles(60);
      st_ready_percent = 100;
      quiesce();
      check_registers();
      axi_read(ADDR_STALLS, stalls);
      if (stalls < 30)
        fail($sformatf("STALLS %0d after a VSTORE waited about 50 cycles", stalls));
      axi_write(ADDR_STALLS, 32'hFFFF_FFFF);
      axi_read_expect(ADDR_STALLS, 32'd0, "STALLS");

      // counters cleared as they count
      counter_clear_while_counting(ADDR_VDOTS, OP_VDOT);
      counter_clear_while_counting(ADDR_LOADS, OP_VLOAD);
      counter_clear_while_counting(ADDR_STORES, OP_VSTORE);

      // STALLS cleared while a VSTORE waits for the store buffer
      st_ready_percent = 0;
      push_store(1);
      push_store(2);
      cycles(40);
      axi_write_timed(ADDR_STALLS, 32'hFFFF_FFFF, 4'hF, 0, 0, 0, write);
      cycles(30);
      release_edge = edge_count;
      st_ready_percent = 100;
      quiesce();
      axi_read(ADDR_STALLS, stalls);
      if (stalls < 32'(release_edge - write.response_edge)
          || stalls > 32'(release_edge - write.request_edge + 20))
        fail($sformatf("STALLS %0d after a clear %0d cycles before the store buffer drained",
                       stalls, release_edge - write.request_edge));
      check_registers();

      // sticky flags, cleared by writing ones
      for (int w = 0; w < REG_BITS / 32; w++) begin
        big[32*w +: 32] = 32'h7F7F_7F7F;
        infinite[32*w +: 32] = (w % 2 == 0) ? 32'h7F80_3F80 : 32'h3F80_3F80;
        tiny[32*w +: 32] = 32'h0D81_1181;
      end
      push_load(8, big);
      push_load(9, infinite);
      push_load(10, tiny);
      push_load(11, '0);
      quiesce();
      axi_write(ADDR_FLAGS, 32'hF);
      axi_read_expect(ADDR_FLAGS, 32'd0, "FLAGS");
      push_op(make_vdot(12, 8, 8, 1, 0, 0, 0, 0));
      quiesce();
      axi_read_expect(ADDR_FLAGS, {28'd0, model.flags}, "FLAGS after overflow");
      axi_read_expect(ADDR_STATUS, {24'd0, model.flags, 4'd0}, "STATUS after overflow");
      if (model.flags != 4'b1010)
        fail($sformatf("overflow case gives model flags %b", model.flags));
      push_op(make_vdot(12, 9, 11, 1, 0, 0, 0, 0));
      push_op(make_vdot(13, 10, 10, 1, 0, 0, 0, 0));
      quiesce();
      axi_read_expect(ADDR_FLAGS, 32'hF, "FLAGS with all raised");
      axi_write(ADDR_FLAGS, 32'h0);
      axi_read_expect(ADDR_FLAGS, 32'hF, "FLAGS after writing zeros");
      axi_write(ADDR_FLAGS, 32'h2, 4'h0);
      axi_read_expect(ADDR_FLAGS, 32'hD, "FLAGS after clearing overflow");
      axi_write(ADDR_FLAGS, 32'h1, 4'h0);
      axi_read_expect(ADDR_FLAGS, 32'hC, "FLAGS after clearing inexact");
      axi_write(ADDR_FLAGS, 32'hFFFF_FFF4, 4'h2);
      axi_read_expect(ADDR_FLAGS, 32'h8, "FLAGS after clearing underflow");
      axi_read_expect(ADDR_STATUS, 32'h80, "STATUS");
      axi_write(ADDR_FLAGS, 32'h8);
      axi_read_expect(ADDR_FLAGS, 32'h0, "FLAGS");
      flag_positions();

      // BUSY stays high until the flags of the last write-back are in STATUS
      for (int i = 0; i < 8; i++) begin
        quiesce();
        axi_write(ADDR_FLAGS, 32'hF);
        for (int k = 0; k <= i % 3; k++)
          push_op(pool_vdot(0));
        cycles(i);
        do
          axi_read_timed(ADDR_STATUS, 0, -1, read);
        while (read.data[0] && read.resp == RESP_OKAY);
        if (read.data[7:4] !== model.flags)
          fail($sformatf("STATUS %h as BUSY falls, flags expected %b", read.data, model.flags));
      end

      // slow response takers and queued accesses
      for (int i = 0; i < 6; i++) begin
        axi_write_timed(ADDR_CONTROL, 32'd1, 4'hF, i % 2, (i + 1) % 2, 4 + i, write);
        axi_read_timed(ADDR_ID, i % 3, 4 + i, read);
        if (write.resp != RESP_OKAY || read.resp != RESP_OKAY || read.data !== ID_VALUE)
          fail("slow response taker");
      end
      fork
        for (int i = 0; i < 6; i++) axi_read(mapped[i], value);
        for (int i = 0; i < 6; i++) axi_write(ADDR_FLAGS, 32'd0);
      join
      store_all();
    endtask

    // resets

    task automatic prepare_state();
      load_pools();
      push_scale(random_scales(100, 150, 0));
      for (int i = 0; i < 8; i++)
        push_op(pool_vdot(i % 2));
      quiesce();
    endtask

    task automatic test_reset_core();
      axi_result_t result;
      axi_result_t other;
      int          first;
      int          length;

      start_up();
      prepare_state();

      // in the middle of a load, at the minimum length
      ld_gap_percent = 60;
      first = load_edges.size();
      push_load(5, random_vector(KIND_FP8));
      push_store(5);
      wait_count(load_edges, first + 3, 200);
      pulse_reset(1, 0, 8);
      ld_gap_percent = 0;
      after_core_reset();

      // in the middle of a store
      prepare_state();
      st_ready_percent = 30;
      first = store_edges.size();
      push_store(7);
      push_store(9);
      push_store(16);
      wait_count(store_edges, first + 3, 200);
      pulse_reset(1, 0, 8);
      st_ready_percent = 100;
      after_core_reset();

      // in the middle of VDOTs and their write-backs
      for (int delay = 2; delay < 40; delay += 9) begin
        prepare_state();
        for (int i = 0; i < 6; i++)
          push_op(pool_vdot(i % 2));
        push_store(3);
        cycles(delay);
        pulse_reset(1, 0, 8 + delay % 5);
        after_core_reset();
      end

      // in the middle of an access; the port still answers
      for (int delay = 0; delay < 8; delay++) begin
        axi_write(ADDR_CONTROL, 32'd0);
        fork
          axi_write_timed(ADDR_CONTROL, 32'd0, 4'hF, delay % 3, 0, 1, result);
          begin
            cycles(delay);
            pulse_reset(1, 0, 8);
          end
        join
        if (result.resp != RESP_OKAY && result.resp != RESP_SLVERR)
          fail($sformatf("write across a core reset: response %0d", result.resp));
        cycles(6);
        model.count_enable = 1;
        axi_read_expect(ADDR_CONTROL, 32'd1, "CONTROL after a core reset");
      end

      // accesses during the reset end with SLVERR and do nothing
      request_rst_n = 0;
      cycles(4);
      fork
        axi_write_timed(ADDR_CONTROL, 32'd0, 4'hF, 0, 0, 0, result);
        axi_read_timed(ADDR_ID, 1, 0, other);
      join
      if (result.resp != RESP_SLVERR || other.resp != RESP_SLVERR)
        fail($sformatf("accesses in a core reset answer %0d and %0d", result.resp, other.resp));
      fork
        axi_write_timed(ADDR_CONTROL, 32'd0, 4'hF, 0, 0, 0, result);
        axi_read_timed(ADDR_CONTROL, 0, 0, other);
      join
      if (result.resp != RESP_SLVERR || other.resp != RESP_SLVERR)
        fail($sformatf("write and read together in a core reset answer %0d and %0d",
                       result.resp, other.resp));
      // in a core reset the port refuses both itself, one cfg_clk cycle apart
      check_read_after_write(result, other, 2);
      axi_write_timed(ADDR_FLAGS, 32'hF, 4'hF, 0, 0, 0, result);
      if (result.resp != RESP_SLVERR)
        fail($sformatf("FLAGS write in a core reset answers %0d", result.resp));
      cycles(20);

      // offers in the first cycle after the release
      push_store(1);
      push_load(2, random_vector(KIND_FP8));
      push_op(make_vdot(0, 1, 2, 1, 1, 1, 0, 0));
      push_store(0);
      request_rst_n = 1;
      axi_read_timed(ADDR_CONTROL, 0, 0, result);
      if (core_reset_overlap(result) == 0 && (result.resp != RESP_OKAY || result.data !== 32'd1))
        fail($sformatf("CONTROL read after a core reset: response %0d, data %h", result.resp,
                       result.data));
      if (result.resp != RESP_OKAY && result.resp != RESP_SLVERR)
        fail($sformatf("CONTROL read after a core reset: response %0d", result.resp));
      after_core_reset();

      // random points in mixed traffic
      for (int i = 0; i < 10; i++) begin
        for (int k = 0; k < 16; k++)
          push_random_op();
        ld_gap_percent = $urandom_range(2) * 20;
        st_ready_percent = 40 + $urandom_range(2) * 30;
        cycles($urandom_range(120));
        length = 8 + $urandom_range(1) * $urandom_range(40);
        pulse_reset(1, 0, length);
        ld_gap_percent = 0;
        st_ready_percent = 100;
        after_core_reset();
      end
    endtask

    task automatic test_reset_axi();
      axi_result_t result;
      int          first;

      start_up();
      prepare_state();

      // ops and links keep running through an AXI reset at every cycle of an access
      for (int delay = 0; delay < 14; delay++) begin
        for (int k = 0; k < 12; k++)
          push_random_op();
        st_ready_percent = 70;
        ld_gap_percent = 20;
        fork
          if (delay % 2 == 0)
            axi_write_timed(ADDR_FLAGS, 32'd0, 4'hF, delay % 3, (delay / 2) % 3, delay % 4, result);
          else
            axi_read_timed(ADDR_ID, delay % 3, delay % 4, result);
          begin
            cycles(delay);
            pulse_reset(0, 1, 8 + delay % 4);
          end
        join
        if (result.resp != RESP_OKAY && result.resp != RESP_ABANDONED)
          fail($sformatf("access across an AXI reset: response %0d", result.resp));
        if (delay % 2 == 1 && result.resp == RESP_OKAY && result.data !== ID_VALUE)
          fail($sformatf("ID read across an AXI reset returns %h", result.data));
        // the first access after the release
        axi_read_timed(ADDR_ID, 0, 0, result);
        if (result.resp != RESP_OKAY || result.data !== ID_VALUE)
          fail($sformatf("first read after an AXI reset: response %0d, data %h", result.resp,
                         result.data));
        if (delay % 4 == 3) begin
          st_ready_percent = 100;
          quiesce();
          check_registers();
        end
      end

      // an AXI reset held long, while a chain of VDOTs runs
      first = store_edges.size();
      request_axi_aresetn = 0;
      for (int i = 0; i < 20; i++)
        push_op(pool_vdot(i % 2));
      store_all();
      wait_links_idle();
      request_axi_aresetn = 1;
      cycles(2);
      st_ready_percent = 100;
      quiesce();
      check_registers();
      store_all();
    endtask

    task automatic test_reset_both();
      axi_result_t result;
      int          first;

      start_up();

      for (int round = 0; round < 8; round++) begin
        prepare_state();
        ld_gap_percent = 40;
        st_ready_percent = 50;
        first = load_edges.size();
        push_load(6, random_vector(KIND_FP8));
        push_store(9);
        for (int i = 0; i < 4; i++)
          push_op(pool_vdot(i % 2));
        push_store(0);
        fork
          axi_write_timed(ADDR_CONTROL, 32'd0, 4'hF, round % 2, 0, 1, result);
          begin
            cycles(round * 3);
            if (round < 6) begin
              pulse_reset(1, 1, 8 + round % 3 * 10);
            end else begin
              // staggered assertion and release
              request_rst_n = 0;
              cycles(3);
              request_axi_aresetn = 0;
              cycles(10);
              if (round == 6)
                request_rst_n = 1;
              else
                request_axi_aresetn = 1;
              cycles(4);
              request_rst_n = 1;
              request_axi_aresetn = 1;
            end
          end
        join
        ld_gap_percent = 0;
        st_ready_percent = 100;
        // the first access after the release
        axi_read_timed(ADDR_CONTROL, 0, 0, result);
        if (result.resp != RESP_OKAY || result.data !== 32'd1)
          fail($sformatf("CONTROL after both resets: response %0d, data %h", result.resp,
                         result.data));
        model.count_enable = 1;
        after_core_reset();
      end
    endtask

    task automatic test_reset_random();
      int length;

      // random start: nothing is judged before the reset acts
      start_up();
      check_registers();
      axi_read_expect(ADDR_STATUS, 32'd0, "STATUS after the first reset");
      axi_read_expect(ADDR_STALLS, 32'd0, "STALLS after the first reset");
      prepare_state();
      store_all();
      for (int i = 0; i < 8; i++) begin
        for (int k = 0; k < 12; k++)
          push_random_op();
        cycles($urandom_range(80));
        length = 8 + $urandom_range(12);
        case (i % 3)
          0: pulse_reset(1, 1, length);
          1: pulse_reset(1, 0, length);
          default: pulse_reset(0, 1, length);
        endcase
        if (i % 3 == 2) begin
          quiesce();
          check_registers();
          store_all();
          quiesce();
        end else begin
          model.count_enable = 1;
          after_core_reset();
        end
      end
    endtask

    // a reset asserted in each clk cycle of an access, and an access right after
    task automatic test_reset_transfer();
      axi_result_t result;
      axi_result_t after;
      logic [31:0] old_value;
      logic [31:0] new_value;
      bit          core;
      bit          axi;
      bit          write;

      start_up();
      quiesce();
      for (int kind = 0; kind < 3; kind++) begin
        core = (kind != 1);
        axi = (kind != 0);
        for (int delay = 0; delay < 14; delay++) begin
          for (int direction = 0; direction < 2; direction++) begin
            write = (direction == 0);
            old_value = 32'(delay % 2);
            new_value = 32'(1 - delay % 2);
            axi_write(ADDR_CONTROL, old_value);
            fork
              if (write)
                axi_write_timed(ADDR_CONTROL, new_value, 4'hF, delay % 2, (delay / 2) % 2, 0, result);
              else
                axi_read_timed(ADDR_CONTROL, delay % 2, 0, result);
              begin
                cycles(delay);
                pulse_reset(core, axi, 8 + delay % 2);
              end
            join
            if (!axi && result.resp != RESP_OKAY && result.resp != RESP_SLVERR)
              fail($sformatf("access across a core reset: response %0d", result.resp));
            if (axi && result.resp != RESP_OKAY && result.resp != RESP_SLVERR
                && result.resp != RESP_ABANDONED)
              fail($sformatf("access across an AXI reset: response %0d", result.resp));
            if (!write && result.resp == RESP_OKAY && result.data !== old_value
                && !(core && result.data === 32'd1))
              fail($sformatf("CONTROL read across a reset returns %h", result.data));

            axi_read_timed(ADDR_CONTROL, 0, 0, after);
            if (after.resp != RESP_OKAY && !(kind == 0 && after.resp == RESP_SLVERR))
              fail($sformatf("first access after the reset: response %0d", after.resp));
            if (after.resp == RESP_OKAY) begin
              if (core) begin
                if (after.data !== 32'd1
                    && !(write && result.resp == RESP_OKAY && after.data === new_value))
                  fail($sformatf("CONTROL %h after a core reset", after.data));
              end else if (write && result.resp == RESP_OKAY) begin
                if (after.data !== new_value)
                  fail($sformatf("CONTROL %h after an acknowledged write of %h", after.data,
                                 new_value));
              end else if (!write) begin
                if (after.data !== old_value)
                  fail($sformatf("CONTROL %h after a read across an AXI reset", after.data));
              end else if (after.data !== old_value && after.data !== new_value) begin
                fail($sformatf("CONTROL %h after an abandoned write", after.data));
              end
            end
            axi_write(ADDR_CONTROL, 32'd1);
            model.count_enable = 1;
            if (core) begin
              cycles(4);
              quiesce();
              check_registers();
            end
          end
        end
      end
      store_all();
    endtask

    // random mixed traffic

    task automatic test_random();
      logic [11:0] counters [] = '{ADDR_ERRORS, ADDR_VDOTS, ADDR_LOADS, ADDR_STORES};
      logic [31:0] last [4];
      logic [31:0] limit;
      axi_result_t result;
      int          pick;

      start_up();
      load_pools();
      quiesce();
      for (int i = 0; i < 4; i++)
        last[i] = 0;

      for (int i = 0; i < 1600; i++) begin
        push_random_op();
        if (i % 100 == 0) begin
          op_gap_percent = $urandom_range(2) * 20;
          ld_gap_percent = $urandom_range(3) * 20;
          st_ready_percent = 20 + $urandom_range(4) * 20;
        end
        if (i % 25 == 0) begin
          pick = $urandom_range(3);
          axi_read_timed(counters[pick], $urandom_range(2), $urandom_range(2), result);
          case (pick)
            0: limit = model.errors;
            1: limit = model.vdots;
            2: limit = model.loads;
            default: limit = model.stores;
          endcase
          if (result.resp != RESP_OKAY)
            fail($sformatf("counter read response %0d", result.resp));
          else if (result.data > limit || result.data < last[pick])
            fail($sformatf("counter %h reads %0d while running, previous %0d, accepted %0d",
                           counters[pick], result.data, last[pick], limit));
          last[pick] = result.data;
        end
        if (i % 400 == 399) begin
          quiesce();
          check_registers();
          for (int k = 0; k < 4; k++)
            last[k] = 0;
          axi_write(ADDR_ERRORS, 0);
          axi_write(ADDR_VDOTS, 0);
          axi_write(ADDR_LOADS, 0);
          axi_write(ADDR_STORES, 0);
          if (model.flags_known)
            axi_write(ADDR_FLAGS, 32'hF);
        end
        wait_queue_below(10);
      end
      st_ready_percent = 100;
      quiesce();
      store_all();
    endtask

    // block scales and lanes at every N

    function automatic logic [31:0] fp32_integer(int value);
      int lead;
      lead = $clog2(value + 1) - 1;
      return {1'b0, 8'(127 + lead), 23'((value - (1 << lead)) << (23 - lead))};
    endfunction

    // 4 x 2^(scale1 + scale2 - 254) in every word, from E4M3 ones
    function automatic vector_t scaled_fours(beat_t scales, int sel1, int sel2);
      vector_t expected;
      int      block;
      int      exponent;
      for (int j = 0; j < ELEMENTS; j++) begin
        block = j / 8;
        exponent = 2 + int'(scales[8*(SCALES*sel1 + block) +: 8])
                   + int'(scales[8*(SCALES*sel2 + block) +: 8]) - 254;
        expected[32*j +: 32] = {1'b0, 8'(127 + exponent), 23'd0};
      end
      return expected;
    endfunction

    // the store beats from index first, word by word
    task automatic expect_stored(int first, vector_t expected, string what);
      vector_t stored;
      int      misses;
      if (store_data.size() < first + BEATS) begin
        fail($sformatf("%s: %0d store beats, expected %0d", what, store_data.size() - first, BEATS));
        return;
      end
      for (int b = 0; b < BEATS; b++)
        stored[BEAT_BITS*b +: BEAT_BITS] = store_data[first + b];
      misses = 0;
      for (int j = 0; j < ELEMENTS; j++) begin
        if (stored[32*j +: 32] !== expected[32*j +: 32]) begin
          misses++;
          if (misses <= 4)
            fail($sformatf("%s: word %0d (beat %0d, lane %0d) is %h, expected %h", what, j,
                           j / (2 * LANES), (j % (2 * LANES)) / 2, stored[32*j +: 32],
                           expected[32*j +: 32]));
        end
      end
      if (misses > 4)
        fail($sformatf("%s: %0d words wrong in all", what, misses));
    endtask

    task automatic vdot_fours(op_t op, beat_t scales, string what);
      int first;
      push_load(0, '0);
      push_op(op);
      first = store_data.size();
      push_store(0);
      wait_links_idle();
      expect_stored(first, scaled_fours(scales, op.sel1, op.sel2), what);
    endtask

    // entries 0 to 2 at 127, 100 + k and 120 + k, so that a VDOT with
    // sel1 = 1 gives 4 x 2^(k - 27) in block k
    task automatic test_block_scales();
      beat_t scales;
      int    first;

      start_up();
      scales = {BEAT_BITS / 8{8'd127}};
      for (int k = 0; k < SCALES; k++) begin
        scales[8*(SCALES + k) +: 8] = 8'(100 + k);
        scales[8*(2*SCALES + k) +: 8] = 8'(120 + k);
      end
      push_scale(scales);
      push_load(1, {REG_BITS / 8{8'h38}});
      push_load(2, {REG_BITS / 8{8'h38}});
      first = store_data.size();
      vdot_fours(op_t'(64'h0150_8201), scales, "VDOT with sel1 = 1");
      if (store_data.size() > first && store_data[first][223:192] !== 32'h3300_0000)
        fail($sformatf("word 6 is %h, expected 33000000", store_data[first][223:192]));

      // the other entries, on both sources
      vdot_fours(make_vdot(0, 1, 2, 0, 1, 1, 2, 1), scales, "VDOT with sel1 = 2, sel2 = 1");
      vdot_fours(make_vdot(0, 2, 1, 0, 1, 1, 0, 2), scales, "VDOT with sel1 = 0, sel2 = 2");
      quiesce();
      store_all();
    endtask

    // entry 3 takes the last 2N bytes of the VSCALE beat
    task automatic test_scale_write();
      beat_t scales;

      start_up();
      push_load(1, {REG_BITS / 8{8'h38}});
      push_load(2, {REG_BITS / 8{8'h38}});
      scales = {BEAT_BITS / 8{8'd127}};
      vdot_fours(op_t'(64'h0350_8201), scales, "VDOT with sel1 = 3 on the reset scales");

      for (int k = 0; k < SCALES; k++)
        scales[8*(3*SCALES + k) +: 8] = 8'd131;
      push_scale(scales);
      vdot_fours(op_t'(64'h0350_8201), scales, "VDOT with sel1 = 3, entry 3 at 131");

      for (int k = 0; k < SCALES; k++) begin
        scales[8*(2*SCALES + k) +: 8] = 8'(110 + k);
        scales[8*(3*SCALES + k) +: 8] = 8'(130 + k);
      end
      push_scale(scales);
      vdot_fours(op_t'(64'h0350_8201), scales, "VDOT with sel1 = 3, entry 3 at 130 + k");
      vdot_fours(make_vdot(0, 1, 2, 0, 1, 1, 2, 3), scales, "VDOT with sel1 = 2, sel2 = 3");
      quiesce();
      store_all();
    endtask

    // lane N-1 in the store data, a VDOT result and the flags
    task automatic test_last_lane();
      vector_t     value;
      vector_t     sources1;
      vector_t     sources2;
      vector_t     expected;
      logic [31:0] word;
      int          first;

      start_up();
      for (int b = 0; b < BEATS; b++)
        for (int l = 0; l < LANES; l++)
          value[BEAT_BITS*b + 64*l +: 64] = {32'hA5C3_0000, 24'd0, 4'(b), 4'(l)};
      push_load(5, value);
      first = store_data.size();
      push_store(5);
      wait_links_idle();
      expect_stored(first, value, "VSTORE after VLOAD");

      // BF16 word j of v1 is j + 1 and v2 is one, so word j of the sum is j + 1
      for (int j = 0; j < ELEMENTS; j++) begin
        word = fp32_integer(j + 1);
        sources1[32*j +: 32] = {16'd0, word[31:16]};
        sources2[32*j +: 32] = 32'h0000_3F80;
        expected[32*j +: 32] = word;
      end
      push_load(21, sources1);
      push_load(22, sources2);
      push_op(make_vdot(20, 21, 22, 1, 0, 0, 0, 0));
      first = store_data.size();
      push_store(20);
      wait_links_idle();
      expect_stored(first, expected, "BF16 VDOT");

      quiesce();
      flag_positions(POSITIONS - 2);
      quiesce();
      store_all();
    endtask

  endclass

  bench_tests tests;

  initial begin
    if ($value$plusargs("test=%s", test_name)) begin end
    if ($value$plusargs("seed=%d", seed)) begin end
    trace = $test$plusargs("trace");
    void'($urandom(seed));
    seen = '{default: '0};
    write_progress = fresh_result();
    read_progress = fresh_result();
    model = new();

    tests = new();
    case (test_name)
      "workload": tests.test_workload();
      "loads_stores": tests.test_loads_stores();
      "scales": tests.test_scales();
      "banks": tests.test_banks();
      "illegal": tests.test_illegal();
      "axi": tests.test_axi();
      "reset_core": tests.test_reset_core();
      "reset_axi": tests.test_reset_axi();
      "reset_both": tests.test_reset_both();
      "reset_random": tests.test_reset_random();
      "reset_transfer": tests.test_reset_transfer();
      "random": tests.test_random();
      "block_scales": tests.test_block_scales();
      "scale_write": tests.test_scale_write();
      "last_lane": tests.test_last_lane();
      default: begin
        $display("BENCH FAIL: unknown test %s", test_name);
        $finish;
      end
    endcase
    tests.finish_run();
  end

endmodule
