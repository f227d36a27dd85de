module vpu_cfg_clock (
  input  logic clk,
  input  logic core_rst_n,
  input  logic axi_rst_n,
  input  logic scan_en,
  output logic cfg_clk,
  output logic cfg_phase
);

  // cfg_phase is the gate enable itself to keep it exact in every cycle, and
  // both resets together hold it high to run cfg_clk at the clk rate
  logic toggle;

  always_ff @(posedge clk) begin
    toggle <= !toggle || (!core_rst_n && !axi_rst_n);
  end

  vpu_clock_gate u_gate (
    .clk         (clk),
    .enable      (toggle),
    .test_enable (scan_en),
    .gated_clk   (cfg_clk)
  );

  assign cfg_phase = toggle;

endmodule
