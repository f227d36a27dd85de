module vpu_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  output logic rst_n
);

  vpu_sync u_sync (
    .clk (clk),
    .d   (async_rst_n),
    .q   (rst_n)
  );

endmodule
