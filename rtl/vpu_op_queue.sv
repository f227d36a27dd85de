module vpu_op_queue #(
  parameter int WIDTH = 28,
  parameter int PEEK = 6
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             op_valid,
  input  logic [WIDTH-1:0] op_data,
  output logic             op_ready,

  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_op,

  // low bits of the head after this edge, without and with a pop
  output logic             kept_valid,
  output logic [PEEK-1:0]  kept_op,
  output logic             following_valid,
  output logic [PEEK-1:0]  following_op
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

  // pointers and ready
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

  // the free entry at write_index takes op_data whenever ready is high, so the
  // entry enables come from registers and op_data goes straight to the flops
  always_ff @(posedge clk) begin
    if (ready_q)
      entry[write_index] <= op_data;
  end

  // head
  assign head_valid = count != 4'd0;
  assign head_op = entry[read_index];

  assign kept_valid = head_valid || push;
  assign kept_op = head_valid ? head_op[PEEK-1:0] : op_data[PEEK-1:0];

  assign following_valid = count > 4'd1 || (count == 4'd1 && push);
  assign following_op = count > 4'd1 ? entry[read_index + 3'd1][PEEK-1:0] : op_data[PEEK-1:0];

endmodule
