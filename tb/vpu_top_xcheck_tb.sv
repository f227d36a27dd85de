`timescale 1ns / 1ps

module vpu_top_xcheck_tb;

  localparam int N = 8;
  localparam realtime HALF_PERIOD = 0.625ns;
  localparam int RESET_CYCLES = 8;
  localparam int LAST_EDGE = 600;
  localparam int WAIT_LIMIT = 200;
  localparam int REPORT_LIMIT = 40;

  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_CONTROL = 12'h004;
  localparam logic [31:0] ID_VALUE = {16'h5650, 8'd1, 8'(N)};

  localparam logic [1:0] RESP_OKAY = 2'd0;
  localparam logic [1:0] RESP_SLVERR = 2'd2;

  localparam logic [3:0] OPCODE_VDOT = 4'd1;
  localparam logic [3:0] OPCODE_VLOAD = 4'd2;
  localparam logic [3:0] OPCODE_VSTORE = 4'd3;

  // every input known from time 0, both resets asserted
  logic              clk = 1'b0;
  logic              rst_n = 1'b0;
  logic              axi_aresetn = 1'b0;
  logic              op_valid = 1'b0;
  logic [63:0]       op_data = '0;
  logic              op_ready;
  logic              ld_valid = 1'b0;
  logic [64*N-1:0]   ld_data = '0;
  logic              ld_ready;
  logic              st_valid;
  logic [64*N-1:0]   st_data;
  logic              st_ready = 1'b1;
  logic              axi_awvalid = 1'b0;
  logic              axi_awready;
  logic [11:0]       axi_awaddr = '0;
  logic              axi_wvalid = 1'b0;
  logic              axi_wready;
  logic [31:0]       axi_wdata = '0;
  logic [3:0]        axi_wstrb = '0;
  logic              axi_bvalid;
  logic              axi_bready = 1'b0;
  logic [1:0]        axi_bresp;
  logic              axi_arvalid = 1'b0;
  logic              axi_arready;
  logic [11:0]       axi_araddr = '0;
  logic              axi_rvalid;
  logic              axi_rready = 1'b0;
  logic [31:0]       axi_rdata;
  logic [1:0]        axi_rresp;
  logic              cfg_phase;
  logic              scan_en = 1'b0;
  logic [8*(N+1)-1:0] scan_in = '0;
  logic [8*(N+1)-1:0] scan_out;

  vpu_top #(
    .N (N)
  ) dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .axi_aresetn (axi_aresetn),
    .op_valid    (op_valid),
    .op_data     (op_data),
    .op_ready    (op_ready),
    .ld_valid    (ld_valid),
    .ld_data     (ld_data),
    .ld_ready    (ld_ready),
    .st_valid    (st_valid),
    .st_data     (st_data),
    .st_ready    (st_ready),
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
    .cfg_phase   (cfg_phase),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  always #HALF_PERIOD clk = !clk;

  // results
  int edge_count = 0;
  int checked_edges = 0;
  int unknown_count = 0;
  int gating_count = 0;
  int error_count = 0;
  int report_count = 0;
  int store_beats = 0;
  bit checking = 1'b0;

  function automatic void report(input string text);
    if (report_count < REPORT_LIMIT)
      $display("xcheck: %t: %s", $realtime, text);
    else if (report_count == REPORT_LIMIT)
      $display("xcheck: further reports suppressed");
    report_count++;
  endfunction

  function automatic void expect_known(input string name, input logic [1:0] value);
    if ($isunknown(value)) begin
      unknown_count++;
      report($sformatf("%s is unknown (%b)", name, value));
    end
  endfunction

  function automatic void expect_low(input string name, input logic value);
    if (value !== 1'b0) begin
      gating_count++;
      report($sformatf("%s is %b while its synchronized reset is asserted", name, value));
    end
  endfunction

  function automatic void expect_equal(input string name, input logic [31:0] value, input logic [31:0] expected);
    if (value !== expected) begin
      error_count++;
      report($sformatf("%s is %h, expected %h", name, value, expected));
    end
  endfunction

  // control outputs, sampled as they stand at each clk edge. The data outputs
  // st_data, axi_rdata and scan_out are not checked.
  logic [1:0] core_reset_seen = 2'b11;
  logic [1:0] axi_reset_seen = 2'b11;
  int         axi_held_edges = 0;

  always @(posedge clk) begin
    edge_count++;

    if (checking) begin
      checked_edges++;
      expect_known("op_ready", op_ready);
      expect_known("ld_ready", ld_ready);
      expect_known("st_valid", st_valid);
      expect_known("axi_awready", axi_awready);
      expect_known("axi_wready", axi_wready);
      expect_known("axi_bvalid", axi_bvalid);
      expect_known("axi_bresp", axi_bresp);
      expect_known("axi_arready", axi_arready);
      expect_known("axi_rvalid", axi_rvalid);
      expect_known("axi_rresp", axi_rresp);
      expect_known("cfg_phase", cfg_phase);
    end

    // a reset input low at edge e1 holds its synchronized reset from before
    // e3, and the AXI4-Lite port's copy of it from the first cfg_clk edge at
    // or after e3
    if (!core_reset_seen[1]) begin
      expect_low("op_ready", op_ready);
      expect_low("ld_ready", ld_ready);
      expect_low("st_valid", st_valid);
    end
    if (axi_reset_seen[1])
      axi_held_edges = 0;
    if (axi_held_edges >= 1) begin
      expect_low("axi_awready", axi_awready);
      expect_low("axi_wready", axi_wready);
      expect_low("axi_bvalid", axi_bvalid);
      expect_low("axi_arready", axi_arready);
      expect_low("axi_rvalid", axi_rvalid);
    end
    if (!axi_reset_seen[1] && cfg_phase === 1'b1)
      axi_held_edges++;
    core_reset_seen = {core_reset_seen[0], rst_n};
    axi_reset_seen = {axi_reset_seen[0], axi_aresetn};

    if (st_valid === 1'b1 && st_ready)
      store_beats++;
  end

  // cfg_clk rises at the clk edge that ends a cycle with cfg_phase high, and
  // the master samples there and drives at the next falling clk edge
  task automatic cfg_edge();
    do @(posedge clk); while (cfg_phase !== 1'b1);
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, output logic [1:0] response);
    bit address_done = 1'b0;
    bit data_done = 1'b0;
    int waited = 0;

    response = 2'bxx;
    @(negedge clk);
    axi_awvalid = 1'b1;
    axi_awaddr = address;
    axi_wvalid = 1'b1;
    axi_wdata = data;
    axi_wstrb = 4'hf;
    axi_bready = 1'b1;
    while (!(address_done && data_done)) begin
      cfg_edge();
      if (axi_awvalid && axi_awready === 1'b1)
        address_done = 1'b1;
      if (axi_wvalid && axi_wready === 1'b1)
        data_done = 1'b1;
      @(negedge clk);
      if (address_done)
        axi_awvalid = 1'b0;
      if (data_done)
        axi_wvalid = 1'b0;
      if (++waited > WAIT_LIMIT) begin
        error_count++;
        report($sformatf("write to %h not taken", address));
        axi_awvalid = 1'b0;
        axi_wvalid = 1'b0;
        axi_bready = 1'b0;
        return;
      end
    end

    waited = 0;
    do begin
      cfg_edge();
      if (++waited > WAIT_LIMIT) begin
        error_count++;
        report($sformatf("no response to the write to %h", address));
        break;
      end
    end while (axi_bvalid !== 1'b1);
    if (axi_bvalid === 1'b1)
      response = axi_bresp;
    @(negedge clk);
    axi_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    int waited = 0;

    data = 'x;
    response = 2'bxx;
    @(negedge clk);
    axi_arvalid = 1'b1;
    axi_araddr = address;
    axi_rready = 1'b1;
    do begin
      cfg_edge();
      if (++waited > WAIT_LIMIT) begin
        error_count++;
        report($sformatf("read of %h not taken", address));
        break;
      end
    end while (axi_arready !== 1'b1);
    @(negedge clk);
    axi_arvalid = 1'b0;

    waited = 0;
    do begin
      cfg_edge();
      if (++waited > WAIT_LIMIT) begin
        error_count++;
        report($sformatf("no response to the read of %h", address));
        break;
      end
    end while (axi_rvalid !== 1'b1);
    if (axi_rvalid === 1'b1) begin
      data = axi_rdata;
      response = axi_rresp;
    end
    @(negedge clk);
    axi_rready = 1'b0;
  endtask

  task automatic check_write(input logic [11:0] address, input logic [31:0] data, input logic [1:0] expected);
    logic [1:0] response;

    axi_write(address, data, response);
    expect_equal($sformatf("bresp of the write to %h", address), 32'(response), 32'(expected));
  endtask

  task automatic check_read(input logic [11:0] address, input logic [31:0] expected_data, input logic [1:0] expected);
    logic [31:0] data;
    logic [1:0]  response;

    axi_read(address, data, response);
    expect_equal($sformatf("rresp of the read of %h", address), 32'(response), 32'(expected));
    expect_equal($sformatf("rdata of the read of %h", address), data, expected_data);
  endtask

  // operation and load links
  function automatic logic [63:0] operation(input logic [3:0] opcode, input int vd, input int vs1 = 0,
                                            input int vs2 = 0, input bit clear = 1'b0);
    return {36'd0, 8'd0, 4'd0, clear, 5'(vs2), 5'(vs1), 5'(vd), opcode};
  endfunction

  task automatic send_operation(input logic [63:0] op);
    int waited = 0;

    @(negedge clk);
    op_valid = 1'b1;
    op_data = op;
    do begin
      @(posedge clk);
      if (++waited > WAIT_LIMIT) begin
        error_count++;
        report($sformatf("operation %h not taken", op));
        break;
      end
    end while (op_ready !== 1'b1);
    @(negedge clk);
    op_valid = 1'b0;
    op_data = '0;
  endtask

  // small BF16 values, distinct in every beat
  task automatic send_beats(input int count);
    int waited = 0;

    for (int beat = 0; beat < count; beat++) begin
      @(negedge clk);
      ld_valid = 1'b1;
      for (int element = 0; element < 4 * N; element++)
        ld_data[16*element +: 16] = 16'h3f80 + 16'(beat + element);
      do begin
        @(posedge clk);
        if (++waited > WAIT_LIMIT) begin
          error_count++;
          report($sformatf("load beat %0d not taken", beat));
          @(negedge clk);
          ld_valid = 1'b0;
          return;
        end
      end while (ld_ready !== 1'b1);
    end
    @(negedge clk);
    ld_valid = 1'b0;
    ld_data = '0;
  endtask

  task automatic wait_store_beats(input int expected);
    int waited = 0;

    while (store_beats < expected) begin
      @(posedge clk);
      if (++waited > WAIT_LIMIT) begin
        error_count++;
        report($sformatf("%0d of %0d store beats seen", store_beats, expected));
        return;
      end
    end
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  // sequence
  initial begin
    int reset_edge;

    $timeformat(-9, 3, " ns", 0);

    // power-up, both resets together for the minimum length
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    axi_aresetn = 1'b1;
    checking = 1'b1;
    $display("xcheck: both resets low for %0d clk edges", edge_count);
    idle(20);

    // register accesses
    check_write(ADDRESS_CONTROL, 32'd1, RESP_OKAY);
    check_read(ADDRESS_CONTROL, 32'd1, RESP_OKAY);
    check_read(ADDRESS_ID, ID_VALUE, RESP_OKAY);

    // v0 and v1 loaded, v2 = v0 . v1 in BF16, v2 stored
    fork
      begin
        send_operation(operation(OPCODE_VLOAD, 0));
        send_operation(operation(OPCODE_VLOAD, 1));
        send_operation(operation(OPCODE_VDOT, 2, 0, 1, 1'b1));
        send_operation(operation(OPCODE_VSTORE, 2));
      end
      send_beats(16);
    join
    wait_store_beats(8);
    idle(20);

    // core reset alone, with a read that must be refused
    rst_n = 1'b0;
    reset_edge = edge_count;
    fork
      idle(RESET_CYCLES + 4);
      begin
        idle(3);
        check_read(ADDRESS_ID, 32'd0, RESP_SLVERR);
      end
    join
    @(negedge clk);
    rst_n = 1'b1;
    $display("xcheck: rst_n alone low for %0d clk edges", edge_count - reset_edge);
    idle(20);
    check_read(ADDRESS_ID, ID_VALUE, RESP_OKAY);
    fork
      begin
        send_operation(operation(OPCODE_VLOAD, 3));
        send_operation(operation(OPCODE_VSTORE, 3));
      end
      send_beats(8);
    join
    wait_store_beats(16);
    idle(20);

    // AXI reset alone, with a store running on the core side
    axi_aresetn = 1'b0;
    reset_edge = edge_count;
    fork
      idle(RESET_CYCLES + 4);
      send_operation(operation(OPCODE_VSTORE, 2));
    join
    @(negedge clk);
    axi_aresetn = 1'b1;
    $display("xcheck: axi_aresetn alone low for %0d clk edges", edge_count - reset_edge);
    wait_store_beats(24);
    idle(20);
    check_write(ADDRESS_CONTROL, 32'd1, RESP_OKAY);
    check_read(ADDRESS_CONTROL, 32'd1, RESP_OKAY);

    while (edge_count < LAST_EDGE)
      @(negedge clk);

    $display("xcheck: %0d edges checked, %0d store beats, %0d unknown, %0d not low in reset, %0d transfer errors",
             checked_edges, store_beats, unknown_count, gating_count, error_count);
    if (unknown_count == 0 && gating_count == 0 && error_count == 0 && checked_edges > 0)
      $display("xcheck: PASS");
    else
      $display("xcheck: FAIL %0d unknown, %0d not low in reset, %0d transfer errors",
               unknown_count, gating_count, error_count);
    $finish;
  end

  initial begin
    #(2 * HALF_PERIOD * (LAST_EDGE + 2000));
    $display("xcheck: FAIL time-out at edge %0d", edge_count);
    $finish;
  end

endmodule
