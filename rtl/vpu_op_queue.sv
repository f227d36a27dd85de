module vpu_op_queue #(
  parameter int WIDTH = 28
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             op_valid,
  input  logic [WIDTH-1:0] op_data,
  output logic             op_ready,

  input  logic             pop,
  output logic             head_valid,

  // head after this edge, without and with a pop
  output logic             kept_valid,
  output logic [WIDTH-1:0] kept_op,
  output logic             following_valid,
  output logic [WIDTH-1:0] following_op
);

  localparam logic [3:0] DEPTH = 4'd8;

  logic [WIDTH-1:0] entry [8];
  logic [2:0]       read_index;
  logic [2:0]       write_index;
  logic [3:0]       count;
  logic [3:0]       count_next;
  logic             ready_q;
  logic             running;
  logic             push;

  assign op_ready = ready_q && rst_n;
  assign push = op_valid && op_ready;

  always_comb begin
    count_next = count;
    if (push && !pop)
      count_next = count + 4'd1;
    if (pop && !push)
      count_next = count - 4'd1;
  end

  // pointers and ready, which first rises at the second edge after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_index <= '0;
      write_index <= '0;
      count <= '0;
      ready_q <= 1'b0;
      running <= 1'b0;
    end
    else begin
      if (push)
        write_index <= write_index + 3'd1;
      if (pop)
        read_index <= read_index + 3'd1;
      count <= count_next;
      ready_q <= running && count_next != DEPTH;
      running <= 1'b1;
    end
  end

  // write op_data into the free entry whenever ready is high, to keep op_valid
  // out of the gate enables
  for (genvar i = 0; i < 8; i++) begin : slot
    logic clk_entry;

    vpu_clock_gate u_gate (
      .clk         (clk),
      .enable      (ready_q && write_index == 3'(i)),
      .test_enable (scan_en),
      .gated_clk   (clk_entry)
    );

    logic [WIDTH-1:0] data;

    always_ff @(posedge clk_entry) begin
      data <= op_data;
    end

    assign entry[i] = data;
  end

  // head
  assign head_valid = count != 4'd0;

  assign kept_valid = head_valid || push;
  assign kept_op = head_valid ? entry[read_index] : op_data;

  assign following_valid = count > 4'd1 || (count == 4'd1 && push);
  assign following_op = count > 4'd1 ? entry[read_index + 3'd1] : op_data;

endmodule
