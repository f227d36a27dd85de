module vpu_axil_port (
  input  logic        cfg_clk,
  input  logic        axi_rst_n,
  input  logic        core_rst_n,

  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [11:0] axi_awaddr,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  input  logic [11:0] axi_araddr,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,

  output logic        req,
  output logic        req_write,
  output logic [9:0]  req_index,
  output logic [31:0] req_wdata,
  output logic [3:0]  req_wstrb,
  input  logic        ack,
  input  logic [1:0]  resp,
  input  logic [31:0] rdata
);

  localparam logic [1:0] RESP_OKAY = 2'd0;
  localparam logic [1:0] RESP_SLVERR = 2'd2;

  logic        port_rst_n;
  logic        awready_q;
  logic        wready_q;
  logic        arready_q;
  logic        bvalid_q;
  logic        rvalid_q;
  logic        aw_held;
  logic        w_held;
  logic        ar_held;
  logic [9:0]  write_index;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic [9:0]  read_index;

  // the port's own copy of the AXI reset resets and gates it, so every
  // output path starts at a cfg_clk edge and has the full cfg_clk period
  // less the output budget
  always_ff @(posedge cfg_clk) begin
    port_rst_n <= axi_rst_n;
  end

  assign axi_awready = awready_q && port_rst_n;
  assign axi_wready = wready_q && port_rst_n;
  assign axi_arready = arready_q && port_rst_n;
  assign axi_bvalid = bvalid_q && port_rst_n;
  assign axi_rvalid = rvalid_q && port_rst_n;

  // channels
  logic aw_take;
  logic w_take;
  logic ar_take;
  logic b_take;
  logic r_take;
  logic aw_now;
  logic w_now;
  logic ar_now;
  logic aw_next;
  logic w_next;
  logic ar_next;

  assign aw_take = axi_awvalid && axi_awready;
  assign w_take = axi_wvalid && axi_wready;
  assign ar_take = axi_arvalid && axi_arready;
  assign b_take = axi_bvalid && axi_bready;
  assign r_take = axi_rvalid && axi_rready;

  assign aw_now = aw_held || aw_take;
  assign w_now = w_held || w_take;
  assign ar_now = ar_held || ar_take;
  assign aw_next = aw_now && !b_take;
  assign w_next = w_now && !b_take;
  assign ar_next = ar_now && !r_take;

  // port_rst_n already lags axi_rst_n by one cfg_clk edge, so the readies
  // rise at the second edge after the synchronized release with no flop more
  always_ff @(posedge cfg_clk) begin
    if (!port_rst_n) begin
      aw_held <= 1'b0;
      w_held <= 1'b0;
      ar_held <= 1'b0;
      awready_q <= 1'b0;
      wready_q <= 1'b0;
      arready_q <= 1'b0;
    end
    else begin
      aw_held <= aw_next;
      w_held <= w_next;
      ar_held <= ar_next;
      awready_q <= !aw_next;
      wready_q <= !w_next;
      arready_q <= !ar_next;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (aw_take)
      write_index <= axi_awaddr[11:2];
    if (w_take) begin
      write_data <= axi_wdata;
      write_strobe <= axi_wstrb;
    end
    if (ar_take)
      read_index <= axi_araddr[11:2];
  end

  // one access at a time, the write first
  logic write_waiting;
  logic read_waiting;
  logic idle;
  logic finish;
  logic start_write;
  logic start_read;
  logic refuse_write;
  logic refuse_read;
  logic answer_write;
  logic answer_read;
  logic answered;

  assign write_waiting = aw_now && w_now && !bvalid_q && !(req && req_write);
  assign read_waiting = ar_now && !rvalid_q && !(req && !req_write);
  assign idle = !req && (!ack || !core_rst_n);

  // a request waits for the answer or for a core reset, which makes it SLVERR
  assign finish = req && (ack || !core_rst_n);
  assign answered = finish && core_rst_n;

  // while the core is in reset an access is answered at once with SLVERR
  assign start_write = idle && write_waiting && core_rst_n;
  assign refuse_write = idle && write_waiting && !core_rst_n;
  assign start_read = idle && !write_waiting && read_waiting && core_rst_n;
  assign refuse_read = idle && !write_waiting && read_waiting && !core_rst_n;

  assign answer_write = (finish && req_write) || refuse_write;
  assign answer_read = (finish && !req_write) || refuse_read;

  always_ff @(posedge cfg_clk) begin
    if (!port_rst_n) begin
      req <= 1'b0;
      bvalid_q <= 1'b0;
      rvalid_q <= 1'b0;
      axi_bresp <= RESP_OKAY;
      axi_rresp <= RESP_OKAY;
    end
    else begin
      req <= start_write || start_read || (req && !finish);
      bvalid_q <= answer_write || (bvalid_q && !b_take);
      rvalid_q <= answer_read || (rvalid_q && !r_take);
      if (answer_write)
        axi_bresp <= answered ? resp : RESP_SLVERR;
      if (answer_read)
        axi_rresp <= answered ? resp : RESP_SLVERR;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (start_write) begin
      req_write <= 1'b1;
      req_index <= aw_held ? write_index : axi_awaddr[11:2];
      req_wdata <= w_held ? write_data : axi_wdata;
      req_wstrb <= w_held ? write_strobe : axi_wstrb;
    end
    if (start_read) begin
      req_write <= 1'b0;
      req_index <= ar_held ? read_index : axi_araddr[11:2];
    end
    if (answer_read)
      axi_rdata <= answered ? rdata : 32'd0;
  end

endmodule
