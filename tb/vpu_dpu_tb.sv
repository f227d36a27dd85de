`timescale 1ns / 1ps

module vpu_dpu_tb;

  import vpu_arith_pkg::*;

  localparam int LATENCY = 5;

  typedef struct packed {
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] c;
    logic        clear;
    logic [1:0]  fmt1;
    logic [1:0]  fmt2;
    logic [7:0]  scale1;
    logic [7:0]  scale2;
  } vector_t;

  typedef struct packed {
    logic        valid;
    vector_t     data;
  } slot_t;

  logic        clk = 0;
  logic        rst_n = 0;
  logic        scan_en = 0;
  logic        in_valid = 0;
  logic [31:0] in_a = '0;
  logic [31:0] in_b = '0;
  logic [31:0] in_c = '0;
  logic        in_clear = 0;
  logic [1:0]  in_fmt1 = '0;
  logic [1:0]  in_fmt2 = '0;
  logic [7:0]  in_scale1 = '0;
  logic [7:0]  in_scale2 = '0;
  logic        out_valid;
  logic [31:0] out_result;
  logic        out_invalid;
  logic        out_overflow;
  logic        out_underflow;
  logic        out_inexact;

  vpu_dpu dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .in_valid     (in_valid),
    .in_a         (in_a),
    .in_b         (in_b),
    .in_c         (in_c),
    .in_clear     (in_clear),
    .in_fmt1      (in_fmt1),
    .in_fmt2      (in_fmt2),
    .in_scale1    (in_scale1),
    .in_scale2    (in_scale2),
    .out_valid    (out_valid),
    .out_result   (out_result),
    .out_invalid  (out_invalid),
    .out_overflow (out_overflow),
    .out_underflow(out_underflow),
    .out_inexact  (out_inexact)
  );

  real   period_ns = 1.25;
  string test_name = "random";
  int    seed = 1;
  int    errors = 0;
  int    checked = 0;
  int    driven = 0;
  bit    checking = 0;
  int    valid_percent = 100;

  slot_t history [LATENCY+1];
  vector_t stimulus [$];

  initial begin
    if ($value$plusargs("period_ns=%f", period_ns)) begin end
    forever #(period_ns / 2.0) clk = ~clk;
  end

  task automatic fail(string message);
    errors++;
    $display("ERROR at %0t: %s", $time, message);
    if (errors >= 20) begin
      $display("BENCH FAIL: too many errors");
      $finish;
    end
  endtask

  // model self-test on hand-worked values
  task automatic expect_model(vector_t v, logic [31:0] result, logic [3:0] flags, string label);
    dpu_result_t r;
    r = dpu_element(v.a, v.b, v.c, v.clear, v.fmt1, v.fmt2, v.scale1, v.scale2);
    if (r.result !== result || {r.invalid, r.overflow, r.underflow, r.inexact} !== flags)
      fail($sformatf("model %s: %h %b, worked value %h %b", label, r.result,
                     {r.invalid, r.overflow, r.underflow, r.inexact}, result, flags));
  endtask

  function automatic vector_t make_vector(logic [31:0] a, logic [31:0] b, logic [31:0] c,
                                          logic clear, int fmt1, int fmt2, int scale1, int scale2);
    vector_t v;
    v.a = a;
    v.b = b;
    v.c = c;
    v.clear = clear;
    v.fmt1 = 2'(fmt1);
    v.fmt2 = 2'(fmt2);
    v.scale1 = 8'(scale1);
    v.scale2 = 8'(scale2);
    return v;
  endfunction

  task automatic model_self_test();
    // flags are {invalid, overflow, underflow, inexact}
    expect_model(make_vector(32'h3F80_3F80, 32'h3F80_3F80, 32'h3F80_0000, 0, 0, 0, 127, 127),
                 32'h4040_0000, 4'b0000, "bf16 1+1+1");
    expect_model(make_vector(32'h3F80_3F80, 32'h3F80_3F80, 32'h3F80_0000, 1, 0, 0, 127, 127),
                 32'h4000_0000, 4'b0000, "bf16 clear");
    expect_model(make_vector(32'h3838_3838, 32'h3838_3838, 32'h0000_0000, 0, 1, 1, 127, 127),
                 32'h4080_0000, 4'b0000, "e4m3 ones");
    expect_model(make_vector(32'h0000_3C3C, 32'h0000_3838, 32'h0000_0000, 0, 2, 1, 127, 127),
                 32'h4000_0000, 4'b0000, "e5m2 by e4m3");
    expect_model(make_vector(32'h3838_3838, 32'h3838_3838, 32'h0000_0000, 0, 1, 1, 128, 127),
                 32'h4100_0000, 4'b0000, "e4m3 scaled");
    expect_model(make_vector(32'h3838_3838, 32'h3838_3838, 32'h0000_0000, 0, 1, 1, 0, 0),
                 32'h0000_0000, 4'b0011, "e4m3 scaled to nothing");
    expect_model(make_vector(32'h0000_007F, 32'h0000_0000, 32'h0000_0000, 0, 1, 1, 127, 127),
                 32'h7FC0_0000, 4'b0000, "e4m3 nan");
    expect_model(make_vector(32'h7E00_0000, 32'h3800_0000, 32'h0000_0000, 0, 1, 1, 127, 127),
                 32'h43E0_0000, 4'b0000, "e4m3 largest");
    expect_model(make_vector(32'h0000_007C, 32'h0000_0000, 32'h0000_0000, 0, 2, 2, 127, 127),
                 32'h7FC0_0000, 4'b1000, "e5m2 inf times zero");
    expect_model(make_vector(32'h0000_007C, 32'h0000_003C, 32'hFF80_0000, 0, 2, 2, 127, 127),
                 32'h7FC0_0000, 4'b1000, "inf minus inf");
    expect_model(make_vector(32'h0000_007C, 32'h0000_003C, 32'h3F80_0000, 0, 2, 2, 127, 127),
                 32'h7F80_0000, 4'b0000, "e5m2 inf");
    expect_model(make_vector(32'h3838_3838, 32'h3838_3838, 32'h0000_0000, 0, 1, 1, 255, 127),
                 32'h7FC0_0000, 4'b0000, "scale nan");
    expect_model(make_vector(32'h3838_3838, 32'h3838_3838, 32'h7FC0_0001, 1, 1, 1, 127, 127),
                 32'h4080_0000, 4'b0000, "clear hides c nan");
    expect_model(make_vector(32'h0000_3380, 32'h0000_3F80, 32'h3F80_0000, 0, 0, 0, 127, 127),
                 32'h3F80_0000, 4'b0001, "tie to even down");
    expect_model(make_vector(32'h0000_3380, 32'h0000_3F80, 32'h3F80_0001, 0, 0, 0, 127, 127),
                 32'h3F80_0002, 4'b0001, "tie to even up");
    expect_model(make_vector(32'h0000_7380, 32'h0000_3F80, 32'h7F7F_FFFF, 0, 0, 0, 127, 127),
                 32'h7F80_0000, 4'b0101, "overflow");
    expect_model(make_vector(32'h0000_BF80, 32'h0000_3F80, 32'h3F80_0000, 0, 0, 0, 127, 127),
                 32'h0000_0000, 4'b0000, "cancellation");
    expect_model(make_vector(32'h8000_8000, 32'h0000_0000, 32'h8000_0000, 0, 0, 0, 127, 127),
                 32'h8000_0000, 4'b0000, "negative zeros");
    expect_model(make_vector(32'h8000_8000, 32'h0000_0000, 32'h0000_0000, 0, 0, 0, 127, 127),
                 32'h0000_0000, 4'b0000, "mixed zeros");
    expect_model(make_vector(32'h0000_1C80, 32'h0000_1C80, 32'h0000_0000, 0, 0, 0, 127, 127),
                 32'h0000_0200, 4'b0000, "exact subnormal");
    expect_model(make_vector(32'h0000_1C81, 32'h0000_1C81, 32'h0000_0000, 0, 0, 0, 127, 127),
                 32'h0000_0208, 4'b0011, "inexact subnormal");
    expect_model(make_vector(32'h0000_0000, 32'h0000_0000, 32'h0000_0001, 0, 0, 0, 127, 127),
                 32'h0000_0001, 4'b0000, "subnormal accumulator");
    expect_model(make_vector(32'h0000_3F80, 32'h0000_2F80, 32'h3F80_0000, 0, 0, 0, 127, 127),
                 32'h3F80_0000, 4'b0001, "sticky only");
  endtask

  // operand generators with specials, subnormals and moderate exponents
  function automatic logic [15:0] random_bf16();
    int pick;
    pick = $urandom_range(99);
    if (pick < 55)
      return {1'($urandom), 8'($urandom_range(145, 110)), 7'($urandom)};
    if (pick < 65)
      return {1'($urandom), 8'd0, 7'($urandom)};
    if (pick < 70)
      return {1'($urandom), 15'd0};
    if (pick < 74)
      return {1'($urandom), 8'hFF, 7'd0};
    if (pick < 76)
      return {1'($urandom), 8'hFF, 7'($urandom_range(127, 1))};
    if (pick < 80)
      return {1'($urandom), 8'($urandom_range(254, 240)), 7'($urandom)};
    return 16'($urandom);
  endfunction

  function automatic logic [7:0] random_fp8(logic [1:0] format);
    int pick;
    pick = $urandom_range(99);
    if (pick < 10)
      return {1'($urandom), 7'($urandom_range(7))};
    if (pick < 14)
      return {1'($urandom), 7'd0};
    if (pick < 17)
      return (format == FMT_E4M3) ? {1'($urandom), 7'h7E} : {1'($urandom), 7'h7C};
    if (pick < 19)
      return (format == FMT_E4M3) ? {1'($urandom), 7'h7F} : {1'($urandom), 7'h7D};
    return 8'($urandom);
  endfunction

  function automatic logic [31:0] random_fp32();
    int pick;
    pick = $urandom_range(99);
    if (pick < 50)
      return {1'($urandom), 8'($urandom_range(160, 100)), 23'($urandom)};
    if (pick < 58)
      return {1'($urandom), 8'd0, 23'($urandom)};
    if (pick < 63)
      return {1'($urandom), 31'd0};
    if (pick < 66)
      return {1'($urandom), 8'hFF, 23'd0};
    if (pick < 68)
      return {1'($urandom), 8'hFF, 23'($urandom_range(32'h7FFFFF, 1))};
    if (pick < 72)
      return {1'($urandom), 8'($urandom_range(254, 250)), 23'($urandom)};
    return $urandom;
  endfunction

  function automatic logic [7:0] random_scale();
    int pick;
    pick = $urandom_range(99);
    if (pick < 40)
      return 8'd127;
    if (pick < 70)
      return 8'($urandom_range(150, 100));
    if (pick < 73)
      return 8'hFF;
    if (pick < 76)
      return 8'h00;
    return 8'($urandom);
  endfunction

  function automatic vector_t random_vector();
    vector_t v;
    bit fp8;
    fp8 = $urandom_range(1);
    v.fmt1 = fp8 ? 2'($urandom_range(2, 1)) : FMT_BF16;
    v.fmt2 = fp8 ? 2'($urandom_range(2, 1)) : FMT_BF16;
    for (int i = 0; i < 4; i++) begin
      if (fp8) begin
        v.a[8*i +: 8] = random_fp8(v.fmt1);
        v.b[8*i +: 8] = random_fp8(v.fmt2);
      end else if (i < 2) begin
        v.a[16*i +: 16] = random_bf16();
        v.b[16*i +: 16] = random_bf16();
      end
    end
    v.c = random_fp32();
    v.clear = ($urandom_range(9) == 0);
    v.scale1 = random_scale();
    v.scale2 = random_scale();

    // pull the accumulator next to the products now and then, for cancellation and ties
    if ($urandom_range(3) == 0 && !v.clear) begin
      dpu_result_t partial;
      partial = dpu_element(v.a, v.b, 32'h0, 1, v.fmt1, v.fmt2, v.scale1, v.scale2);
      if (partial.result[30:23] != 8'hFF) begin
        v.c = partial.result ^ 32'h8000_0000;
        if ($urandom_range(1) == 0)
          v.c[2:0] = 3'($urandom);
      end
    end
    return v;
  endfunction

  // sweep of special encodings in every position of the word
  task automatic directed_vectors();
    logic [15:0] bf16_values [] = '{16'h0000, 16'h8000, 16'h0001, 16'h807F, 16'h3F80, 16'hBF80,
                                    16'h7F7F, 16'hFF7F, 16'h7F80, 16'hFF80, 16'h7FC0, 16'h7F81,
                                    16'h0080, 16'h3380, 16'h4000};
    logic [7:0]  e4m3_values [] = '{8'h00, 8'h80, 8'h01, 8'h07, 8'h08, 8'h38, 8'hB8, 8'h7E,
                                    8'hFE, 8'h7F, 8'hFF, 8'h78, 8'h77};
    logic [7:0]  e5m2_values [] = '{8'h00, 8'h80, 8'h01, 8'h03, 8'h3C, 8'hBC, 8'h7B, 8'hFB,
                                    8'h7C, 8'hFC, 8'h7D, 8'h7F, 8'hFE};
    logic [31:0] fp32_values [] = '{32'h0000_0000, 32'h8000_0000, 32'h0000_0001, 32'h807F_FFFF,
                                    32'h3F80_0000, 32'hBF80_0000, 32'h7F7F_FFFF, 32'hFF7F_FFFF,
                                    32'h7F80_0000, 32'hFF80_0000, 32'h7FC0_0000, 32'h7F80_0001,
                                    32'h0080_0000, 32'h3380_0000};
    logic [7:0]  scale_values [] = '{8'd127, 8'd0, 8'd1, 8'd254, 8'd255, 8'd100, 8'd150};
    vector_t v;

    foreach (bf16_values[i])
      foreach (bf16_values[j])
        foreach (fp32_values[k]) begin
          v = make_vector({bf16_values[i], bf16_values[j]}, {bf16_values[j], 16'h3F80},
                          fp32_values[k], k == 3, 0, 0, 127, 127);
          stimulus.push_back(v);
        end
    foreach (e4m3_values[i])
      foreach (e5m2_values[j])
        foreach (scale_values[k]) begin
          v = make_vector({e4m3_values[i], 8'h38, e4m3_values[j % e4m3_values.size()], 8'h01},
                          {8'h3C, e5m2_values[j], 8'h3C, e5m2_values[i % e5m2_values.size()]},
                          fp32_values[(i + j) % fp32_values.size()], 0, 1, 2,
                          scale_values[k], scale_values[(k + i) % scale_values.size()]);
          stimulus.push_back(v);
          v.fmt1 = 2'd2;
          v.fmt2 = 2'd1;
          stimulus.push_back(v);
          v.a = {4{e4m3_values[i]}};
          v.b = {4{e4m3_values[j % e4m3_values.size()]}};
          v.fmt1 = 2'd1;
          v.fmt2 = 2'd1;
          stimulus.push_back(v);
          v.a = {4{e5m2_values[i % e5m2_values.size()]}};
          v.b = {4{e5m2_values[j]}};
          v.fmt1 = 2'd2;
          v.fmt2 = 2'd2;
          stimulus.push_back(v);
        end

    // ties and carries at the rounding point, normal and subnormal
    for (int shift = 0; shift < 40; shift++) begin
      v = make_vector({16'h0000, 16'h3F80}, {16'h0000, 16'h3F80 - 16'(shift << 7)},
                      32'h3F80_0000 | 32'(shift), 0, 0, 0, 127, 127);
      stimulus.push_back(v);
      v.c = 32'h0080_0000 | 32'(shift);
      v.b = {16'h0000, 16'h0D00 + 16'(shift)};
      stimulus.push_back(v);
      v.c = 32'h4B7F_FFFF;
      v.a = {16'h3F80, 16'h3F00};
      v.b = {16'(16'h3F00 - 16'(shift << 7)), 16'h3F80};
      stimulus.push_back(v);
    end
  endtask

  initial begin
    int count;
    int cycles;
    vector_t v;

    if ($value$plusargs("test=%s", test_name)) begin end
    if ($value$plusargs("seed=%d", seed)) begin end
    void'($urandom(seed));
    for (int i = 0; i <= LATENCY; i++)
      history[i] = '0;

    model_self_test();

    count = 200000;
    if (test_name == "directed") begin
      directed_vectors();
      valid_percent = 100;
    end else if (test_name == "random") begin
      valid_percent = 100;
    end else if (test_name == "gaps") begin
      valid_percent = 60;
      count = 100000;
    end else begin
      fail($sformatf("unknown test %s", test_name));
    end
    if (test_name != "directed")
      for (int i = 0; i < count; i++)
        stimulus.push_back(random_vector());

    repeat (8) @(negedge clk);
    rst_n = 1;
    @(negedge clk);
    checking = 1;

    cycles = 0;
    while ((stimulus.size() != 0 || driven != checked) && cycles < 200000) begin
      @(negedge clk);
      cycles++;
    end
    repeat (LATENCY + 2) @(negedge clk);
    if (driven != checked)
      fail($sformatf("%0d results seen for %0d inputs", checked, driven));
    $display("checked %0d results", checked);
    if (errors != 0 || checked == 0)
      $display("BENCH FAIL");
    else
      $display("BENCH PASS");
    $finish;
  end

  // outputs of the vector driven five cycles ago, then the next vector
  always @(negedge clk) begin
    slot_t expected_slot;
    dpu_result_t expected;
    vector_t v;

    expected_slot = history[LATENCY-1];
    for (int i = LATENCY - 1; i > 0; i--)
      history[i] = history[i-1];

    if (checking) begin
      if (out_valid !== expected_slot.valid) begin
        fail($sformatf("out_valid %b, expected %b", out_valid, expected_slot.valid));
      end else if (expected_slot.valid) begin
        v = expected_slot.data;
        expected = dpu_element(v.a, v.b, v.c, v.clear, v.fmt1, v.fmt2, v.scale1, v.scale2);
        checked++;
        if (out_result !== expected.result
            || {out_invalid, out_overflow, out_underflow, out_inexact}
               !== {expected.invalid, expected.overflow, expected.underflow, expected.inexact})
          fail($sformatf("a %h b %h c %h clear %b fmt %0d/%0d scales %h/%h: got %h %b, expected %h %b",
                         v.a, v.b, v.c, v.clear, v.fmt1, v.fmt2, v.scale1, v.scale2,
                         out_result, {out_invalid, out_overflow, out_underflow, out_inexact},
                         expected.result,
                         {expected.invalid, expected.overflow, expected.underflow, expected.inexact}));
      end
    end

    in_valid = 0;
    in_a = 32'($urandom);
    in_b = 32'($urandom);
    in_c = 32'($urandom);
    in_clear = 1'($urandom);
    in_fmt1 = 2'($urandom);
    in_fmt2 = 2'($urandom);
    in_scale1 = 8'($urandom);
    in_scale2 = 8'($urandom);
    if (checking && stimulus.size() != 0 && $urandom_range(99) < valid_percent) begin
      v = stimulus.pop_front();
      in_valid = 1;
      in_a = v.a;
      in_b = v.b;
      in_c = v.c;
      in_clear = v.clear;
      in_fmt1 = v.fmt1;
      in_fmt2 = v.fmt2;
      in_scale1 = v.scale1;
      in_scale2 = v.scale2;
      driven++;
    end
    history[0].valid = in_valid;
    history[0].data = {in_a, in_b, in_c, in_clear, in_fmt1, in_fmt2, in_scale1, in_scale2};
  end

  int edges = 0;

  always @(posedge clk) begin
    edges <= edges + 1;
    if (edges > 400000) begin
      $display("BENCH FAIL: watchdog");
      $finish;
    end
  end

endmodule
