module vpu_rf (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  input  logic [3:0]      read_enable,
  input  logic [3:0][5:0] read_address,
  input  logic [3:0]      write_enable,
  input  logic [3:0][5:0] write_address,
  input  logic [3:0]      write_result,
  input  logic [63:0]     load_data,
  input  logic [63:0]     result_data,

  input  logic [1:0]      bank_a,
  input  logic [1:0]      bank_b,
  input  logic [1:0]      bank_c,
  input  logic            take_a,
  input  logic            take_b,
  input  logic            take_c,
  input  logic            take_store,

  output logic [63:0]     operand_a,
  output logic [63:0]     operand_b,
  output logic [63:0]     operand_c,
  output logic [63:0]     store_data
);

  logic [3:0][63:0] read_data;

  // banks
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    vpu_rf_bank u_bank (
      .clk           (clk),
      .read_enable   (read_enable[bank]),
      .read_address  (read_address[bank]),
      .read_data     (read_data[bank]),
      .write_enable  (write_enable[bank]),
      .write_address (write_address[bank]),
      .write_data    (write_result[bank] ? result_data : load_data)
    );
  end

  // read crossbar
  logic [63:0] read_a;
  logic [63:0] read_b;
  logic [63:0] read_c;

  assign read_a = read_data[bank_a];
  assign read_b = read_data[bank_b];
  assign read_c = read_data[bank_c];

  // operand and store registers
  logic clk_a;
  logic clk_b;
  logic clk_c;
  logic clk_store;

  vpu_clock_gate u_gate_a (
    .clk         (clk),
    .enable      (take_a | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_a)
  );

  vpu_clock_gate u_gate_b (
    .clk         (clk),
    .enable      (take_b | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_b)
  );

  vpu_clock_gate u_gate_c (
    .clk         (clk),
    .enable      (take_c | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_c)
  );

  vpu_clock_gate u_gate_store (
    .clk         (clk),
    .enable      (take_store | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_store)
  );

  always_ff @(posedge clk_a) begin
    if (!rst_n) begin
      operand_a <= '0;
    end
    else begin
      operand_a <= read_a;
    end
  end

  always_ff @(posedge clk_b) begin
    if (!rst_n) begin
      operand_b <= '0;
    end
    else begin
      operand_b <= read_b;
    end
  end

  always_ff @(posedge clk_c) begin
    if (!rst_n) begin
      operand_c <= '0;
    end
    else begin
      operand_c <= read_c;
    end
  end

  always_ff @(posedge clk_store) begin
    if (!rst_n) begin
      store_data <= '0;
    end
    else begin
      store_data <= read_c;
    end
  end

endmodule
