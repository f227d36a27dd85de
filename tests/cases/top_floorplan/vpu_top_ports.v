module vpu_top (
  input clk,
  input rst_n,
  input axi_aresetn,
  input op_valid,
  input [63:0] op_data,
  output op_ready,
  input ld_valid,
  input [511:0] ld_data,
  output ld_ready,
  output st_valid,
  output [511:0] st_data,
  input st_ready,
  input axi_awvalid,
  output axi_awready,
  input [11:0] axi_awaddr,
  input axi_wvalid,
  output axi_wready,
  input [31:0] axi_wdata,
  input [3:0] axi_wstrb,
  output axi_bvalid,
  input axi_bready,
  output [1:0] axi_bresp,
  input axi_arvalid,
  output axi_arready,
  input [11:0] axi_araddr,
  output axi_rvalid,
  input axi_rready,
  output [31:0] axi_rdata,
  output [1:0] axi_rresp,
  output cfg_phase,
  input scan_en,
  input [71:0] scan_in,
  output [71:0] scan_out
);
  vpu_lane \lane[0].u_lane ();
  vpu_lane \lane[1].u_lane ();
  vpu_lane \lane[2].u_lane ();
  vpu_lane \lane[3].u_lane ();
  vpu_lane \lane[4].u_lane ();
  vpu_lane \lane[5].u_lane ();
  vpu_lane \lane[6].u_lane ();
  vpu_lane \lane[7].u_lane ();
endmodule
