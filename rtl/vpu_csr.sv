module vpu_csr #(
  parameter int LANES = 8
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        req,
  input  logic        req_write,
  input  logic [9:0]  req_index,
  input  logic [31:0] req_wdata,
  input  logic [3:0]  req_wstrb,
  output logic        ack,
  output logic [1:0]  resp,
  output logic [31:0] rdata,

  input  logic        busy,
  input  logic        event_vdot,
  input  logic        event_load,
  input  logic        event_store,
  input  logic        event_error,
  input  logic        event_stall,
  input  logic [3:0]  lane_flags,
  output logic [3:0]  flag_clear
);

  localparam logic [9:0] INDEX_ID = 10'd0;
  localparam logic [9:0] INDEX_CONTROL = 10'd1;
  localparam logic [9:0] INDEX_STATUS = 10'd2;
  localparam logic [9:0] INDEX_FLAGS = 10'd3;
  localparam logic [9:0] INDEX_ERRORS = 10'd4;
  localparam logic [9:0] INDEX_VDOTS = 10'd5;
  localparam logic [9:0] INDEX_LOADS = 10'd6;
  localparam logic [9:0] INDEX_STORES = 10'd7;
  localparam logic [9:0] INDEX_STALLS = 10'd8;

  localparam logic [1:0] RESP_OKAY = 2'd0;
  localparam logic [1:0] RESP_DECERR = 2'd3;

  localparam logic [31:0] ID_VALUE = {16'h5650, 8'd1, 8'(LANES)};

  // answer a FLAGS write once its clear has reached the lanes and come back,
  // for a following read to see the cleared flags
  localparam logic [3:0] FLAG_ROUND_TRIP = 4'd10;

  logic        count_enable;
  logic [3:0]  flags;
  logic [31:0] counter [5];
  logic [4:0]  counting;
  logic [4:0]  counter_write;
  logic        taken;
  logic [3:0]  wait_count;
  logic        act;
  logic        write;
  logic        flags_write;

  assign act = req && !taken;
  assign write = act && req_write;
  assign flags_write = write && req_index == INDEX_FLAGS;

  // handshake
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken <= 1'b0;
      ack <= 1'b0;
      wait_count <= '0;
    end
    else if (!req) begin
      taken <= 1'b0;
      ack <= 1'b0;
      wait_count <= '0;
    end
    else if (act) begin
      taken <= 1'b1;
      ack <= !flags_write;
      wait_count <= flags_write ? FLAG_ROUND_TRIP : 4'd0;
    end
    else if (wait_count != 4'd0) begin
      wait_count <= wait_count - 4'd1;
      ack <= wait_count == 4'd1;
    end
  end

  // answer
  logic [31:0] read_value;

  always_comb begin
    case (req_index)
      INDEX_ID:      read_value = ID_VALUE;
      INDEX_CONTROL: read_value = {31'd0, count_enable};
      INDEX_STATUS:  read_value = {24'd0, flags, 3'd0, busy};
      INDEX_FLAGS:   read_value = {28'd0, flags};
      INDEX_ERRORS:  read_value = counter[0];
      INDEX_VDOTS:   read_value = counter[1];
      INDEX_LOADS:   read_value = counter[2];
      INDEX_STORES:  read_value = counter[3];
      INDEX_STALLS:  read_value = counter[4];
      default:       read_value = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (act) begin
      resp <= req_index > INDEX_STALLS ? RESP_DECERR : RESP_OKAY;
      rdata <= read_value;
    end
  end

  // control and flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_enable <= 1'b1;
      flags <= '0;
      flag_clear <= '0;
    end
    else begin
      if (write && req_index == INDEX_CONTROL && req_wstrb[0])
        count_enable <= req_wdata[0];
      flags <= lane_flags;
      flag_clear <= flags_write ? req_wdata[3:0] : 4'd0;
    end
  end

  // counters: ERRORS, VDOTS, LOADS, STORES, STALLS
  assign counting = {event_stall, event_store, event_load, event_vdot, event_error} & {{4{count_enable}}, 1'b1};

  for (genvar i = 0; i < 5; i++) begin : count
    assign counter_write[i] = write && req_index == INDEX_ERRORS + 10'(i);

    always_ff @(posedge clk) begin
      if (!rst_n)
        counter[i] <= '0;
      else if (counter_write[i])
        counter[i] <= {31'd0, counting[i]};
      else if (counting[i])
        counter[i] <= counter[i] + 32'd1;
    end
  end

endmodule
