module vpu_scale_file (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         write,
  input  logic [511:0] write_data,

  input  logic [1:0]   sel1,
  input  logic [1:0]   sel2,
  input  logic [2:0]   beat,
  output logic [7:0]   scale1_even,
  output logic [7:0]   scale1_odd,
  output logic [7:0]   scale2_even,
  output logic [7:0]   scale2_odd
);

  logic [7:0] scale [4][16];
  logic       clk_file;

  vpu_clock_gate u_gate (
    .clk         (clk),
    .enable      (write || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_file)
  );

  // byte 16i+k of the beat is scale k of entry i
  always_ff @(posedge clk_file) begin
    for (int i = 0; i < 4; i++) begin
      for (int k = 0; k < 16; k++) begin
        if (!rst_n)
          scale[i][k] <= 8'd127;
        else
          scale[i][k] <= write_data[128*i + 8*k +: 8];
      end
    end
  end

  // blocks 2b and 2b+1 of beat b
  assign scale1_even = scale[sel1][{beat, 1'b0}];
  assign scale1_odd = scale[sel1][{beat, 1'b1}];
  assign scale2_even = scale[sel2][{beat, 1'b0}];
  assign scale2_odd = scale[sel2][{beat, 1'b1}];

endmodule
