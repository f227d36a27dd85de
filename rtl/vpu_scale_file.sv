module vpu_scale_file #(
  parameter int N = 8,
  parameter int SLOTS = 2
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic               write,
  input  logic [64*N-1:0]    write_data,

  input  logic [1:0]         sel1,
  input  logic [1:0]         sel2,
  input  logic [2:0]         beat,
  output logic [8*SLOTS-1:0] scale1,
  output logic [8*SLOTS-1:0] scale2
);

  localparam int BLOCKS = 2 * N;

  logic [7:0] scale [4][BLOCKS];
  logic       clk_file;

  vpu_clock_gate u_gate (
    .clk         (clk),
    .enable      (write || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_file)
  );

  // byte 2N*i + k of the beat is scale k of entry i
  always_ff @(posedge clk_file) begin
    for (int i = 0; i < 4; i++) begin
      for (int k = 0; k < BLOCKS; k++) begin
        if (!rst_n)
          scale[i][k] <= 8'd127;
        else
          scale[i][k] <= write_data[8*(BLOCKS*i + k) +: 8];
      end
    end
  end

  // slot s of beat b holds block (N*b div 4) + s
  for (genvar s = 0; s < SLOTS; s++) begin : slot
    logic [3:0] block;

    if (N * 7 / 4 + s < BLOCKS) begin : in_range
      assign block = 4'(N * beat / 4 + s);
    end
    else begin : past_end
      logic [4:0] wide;

      // no lane uses a slot past the last block, so it reads the last block
      assign wide = 5'(N * beat / 4 + s);
      assign block = wide < 5'(BLOCKS) ? wide[3:0] : 4'(BLOCKS - 1);
    end

    assign scale1[8*s +: 8] = scale[sel1][block];
    assign scale2[8*s +: 8] = scale[sel2][block];
  end

endmodule
