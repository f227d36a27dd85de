module vpu_dpu (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        in_valid,
  input  logic [31:0] in_a,
  input  logic [31:0] in_b,
  input  logic [31:0] in_c,
  input  logic        in_clear,
  input  logic [1:0]  in_fmt1,
  input  logic [1:0]  in_fmt2,
  input  logic [7:0]  in_scale1,
  input  logic [7:0]  in_scale2,

  output logic        out_valid,
  output logic [31:0] out_result,
  output logic        out_invalid,
  output logic        out_overflow,
  output logic        out_underflow,
  output logic        out_inexact
);

  // Terms are numbered 0 for the accumulator and 1 to 4 for the products.
  // Alignment exponents are kept as X + 280, which is at least 2 for a
  // non-zero term, and a zero term carries 0 so that it never wins.

  function automatic logic [4:0] trailing_zeros8(logic [7:0] value);
    trailing_zeros8 = 5'd0;
    for (int i = 7; i >= 0; i--) begin
      if (value[i]) begin
        trailing_zeros8 = 5'(i);
      end
    end
  endfunction

  function automatic logic [4:0] trailing_zeros24(logic [23:0] value);
    trailing_zeros24 = 5'd0;
    for (int i = 23; i >= 0; i--) begin
      if (value[i]) begin
        trailing_zeros24 = 5'(i);
      end
    end
  endfunction

  function automatic logic [5:0] leading_zeros36(logic [35:0] value);
    leading_zeros36 = 6'd36;
    for (int i = 0; i < 36; i++) begin
      if (value[i]) begin
        leading_zeros36 = 6'(35 - i);
      end
    end
  endfunction

  // valid and clock gates
  logic [6:2] valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end
    else begin
      valid <= {valid[5:2], in_valid};
    end
  end

  logic clk_p2;
  logic clk_p3;
  logic clk_p4;
  logic clk_p5;
  logic clk_p6;

  vpu_clock_gate u_gate_p2 (
    .clk         (clk),
    .enable      (in_valid | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_p2)
  );

  vpu_clock_gate u_gate_p3 (
    .clk         (clk),
    .enable      (valid[2] | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_p3)
  );

  vpu_clock_gate u_gate_p4 (
    .clk         (clk),
    .enable      (valid[3] | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_p4)
  );

  vpu_clock_gate u_gate_p5 (
    .clk         (clk),
    .enable      (valid[4] | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_p5)
  );

  vpu_clock_gate u_gate_p6 (
    .clk         (clk),
    .enable      (valid[5] | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_p6)
  );

  // ---- stage 2: unpack, exponent sums, products, specials ----

  logic fp8;
  logic a_e5m2;
  logic b_e5m2;

  assign fp8 = (in_fmt1 != 2'd0);
  assign a_e5m2 = (in_fmt1 != 2'd1);
  assign b_e5m2 = (in_fmt2 != 2'd1);

  // bf16 elements
  logic [1:0][7:0] a_bf16_significand;
  logic [1:0][7:0] b_bf16_significand;
  logic [1:0][7:0] a_bf16_exponent;
  logic [1:0][7:0] b_bf16_exponent;
  logic [1:0]      a_bf16_nan;
  logic [1:0]      b_bf16_nan;
  logic [1:0]      a_bf16_inf;
  logic [1:0]      b_bf16_inf;

  for (genvar i = 0; i < 2; i++) begin : g_bf16
    logic [7:0] a_field;
    logic [7:0] b_field;

    assign a_field = in_a[16*i+7 +: 8];
    assign b_field = in_b[16*i+7 +: 8];
    assign a_bf16_significand[i] = {|a_field, in_a[16*i +: 7]};
    assign b_bf16_significand[i] = {|b_field, in_b[16*i +: 7]};
    assign a_bf16_exponent[i] = {a_field[7:1], a_field[0] | ~|a_field};
    assign b_bf16_exponent[i] = {b_field[7:1], b_field[0] | ~|b_field};
    assign a_bf16_nan[i] = &a_field & |in_a[16*i +: 7];
    assign b_bf16_nan[i] = &b_field & |in_b[16*i +: 7];
    assign a_bf16_inf[i] = &a_field & ~|in_a[16*i +: 7];
    assign b_bf16_inf[i] = &b_field & ~|in_b[16*i +: 7];
  end

  // fp8 elements, exponent offset 7 for E4M3 and 0 for E5M2
  logic [3:0][3:0] a_fp8_significand;
  logic [3:0][3:0] b_fp8_significand;
  logic [3:0][4:0] a_fp8_exponent;
  logic [3:0][4:0] b_fp8_exponent;
  logic [3:0]      a_fp8_nan;
  logic [3:0]      b_fp8_nan;
  logic [3:0]      a_fp8_inf;
  logic [3:0]      b_fp8_inf;

  for (genvar i = 0; i < 4; i++) begin : g_fp8
    logic [7:0] a_byte;
    logic [7:0] b_byte;
    logic [4:0] a_e5;
    logic [4:0] b_e5;
    logic [3:0] a_e4;
    logic [3:0] b_e4;

    assign a_byte = in_a[8*i +: 8];
    assign b_byte = in_b[8*i +: 8];
    assign a_e5 = a_byte[6:2];
    assign b_e5 = b_byte[6:2];
    assign a_e4 = a_byte[6:3];
    assign b_e4 = b_byte[6:3];

    assign a_fp8_significand[i] = a_e5m2 ? {1'b0, |a_e5, a_byte[1:0]} : {|a_e4, a_byte[2:0]};
    assign b_fp8_significand[i] = b_e5m2 ? {1'b0, |b_e5, b_byte[1:0]} : {|b_e4, b_byte[2:0]};
    assign a_fp8_exponent[i] = a_e5m2 ? {a_e5[4:1], a_e5[0] | ~|a_e5} : {1'b0, a_e4[3:1], a_e4[0] | ~|a_e4} + 5'd7;
    assign b_fp8_exponent[i] = b_e5m2 ? {b_e5[4:1], b_e5[0] | ~|b_e5} : {1'b0, b_e4[3:1], b_e4[0] | ~|b_e4} + 5'd7;
    assign a_fp8_nan[i] = a_e5m2 ? (&a_e5 & |a_byte[1:0]) : &a_byte[6:0];
    assign b_fp8_nan[i] = b_e5m2 ? (&b_e5 & |b_byte[1:0]) : &b_byte[6:0];
    assign a_fp8_inf[i] = a_e5m2 & &a_e5 & ~|a_byte[1:0];
    assign b_fp8_inf[i] = b_e5m2 & &b_e5 & ~|b_byte[1:0];
  end

  // product operands; the fp8 significand of slots 0 and 1 sits in the top
  // nibble so that its product lands in the top byte of the 16-bit product
  logic [1:0][7:0] a_wide;
  logic [1:0][7:0] b_wide;
  logic [3:0][7:0] a_exponent;
  logic [3:0][7:0] b_exponent;
  logic [3:0]      a_sign;
  logic [3:0]      b_sign;
  logic [3:0]      a_zero;
  logic [3:0]      b_zero;
  logic [3:0]      a_inf;
  logic [3:0]      b_inf;

  for (genvar i = 0; i < 2; i++) begin : g_wide
    assign a_wide[i] = fp8 ? {a_fp8_significand[i], 4'd0} : a_bf16_significand[i];
    assign b_wide[i] = fp8 ? {b_fp8_significand[i], 4'd0} : b_bf16_significand[i];
    assign a_exponent[i] = fp8 ? {3'd0, a_fp8_exponent[i]} : a_bf16_exponent[i];
    assign b_exponent[i] = fp8 ? {3'd0, b_fp8_exponent[i]} : b_bf16_exponent[i];
    assign a_sign[i] = fp8 ? in_a[8*i+7] : in_a[16*i+15];
    assign b_sign[i] = fp8 ? in_b[8*i+7] : in_b[16*i+15];
    assign a_zero[i] = ~|a_wide[i];
    assign b_zero[i] = ~|b_wide[i];
    assign a_inf[i] = fp8 ? a_fp8_inf[i] : a_bf16_inf[i];
    assign b_inf[i] = fp8 ? b_fp8_inf[i] : b_bf16_inf[i];
  end

  for (genvar i = 2; i < 4; i++) begin : g_narrow
    assign a_exponent[i] = {3'd0, a_fp8_exponent[i]};
    assign b_exponent[i] = {3'd0, b_fp8_exponent[i]};
    assign a_sign[i] = in_a[8*i+7];
    assign b_sign[i] = in_b[8*i+7];
    assign a_zero[i] = ~fp8 | ~|a_fp8_significand[i];
    assign b_zero[i] = ~fp8 | ~|b_fp8_significand[i];
    assign a_inf[i] = fp8 & a_fp8_inf[i];
    assign b_inf[i] = fp8 & b_fp8_inf[i];
  end

  // products
  logic [1:0][15:0] product_wide;
  logic [3:2][7:0]  product_narrow;
  logic [3:2][3:0]  a_narrow;
  logic [3:2][3:0]  b_narrow;

  assign product_wide[0] = a_wide[0] * b_wide[0];
  assign product_wide[1] = a_wide[1] * b_wide[1];

  // BF16 leaves the narrow slots at zero
  for (genvar i = 2; i < 4; i++) begin : g_narrow_product
    assign a_narrow[i] = {4{fp8}} & a_fp8_significand[i];
    assign b_narrow[i] = {4{fp8}} & b_fp8_significand[i];
    assign product_narrow[i] = a_narrow[i] * b_narrow[i];
  end

  // product exponents: X + 280 = Ea + Eb + 28 (BF16) or Ea + Eb + s1 + s2
  // (FP8), with the E4M3 offset already in Ea and Eb
  logic [8:0]      exponent_base;
  logic [3:0]      product_zero;
  logic [3:0]      product_sign;
  logic [3:0][9:0] product_align;
  logic [3:0][4:0] product_zeros;

  assign exponent_base = fp8 ? {1'b0, in_scale1} + {1'b0, in_scale2} : 9'd28;

  for (genvar i = 0; i < 4; i++) begin : g_product
    assign product_zero[i] = a_zero[i] | b_zero[i];
    assign product_sign[i] = a_sign[i] ^ b_sign[i];
    assign product_align[i] = {10{!product_zero[i]}} & ({2'd0, a_exponent[i]} + {2'd0, b_exponent[i]} + {1'b0, exponent_base});
  end

  // sticky threshold: a term shifted right by more than this loses a one
  assign product_zeros[0] = trailing_zeros8(a_wide[0]) + trailing_zeros8(b_wide[0]) + 5'd16;
  assign product_zeros[1] = trailing_zeros8(a_wide[1]) + trailing_zeros8(b_wide[1]) + 5'd16;
  assign product_zeros[2] = trailing_zeros8({4'd0, a_narrow[2]}) + trailing_zeros8({4'd0, b_narrow[2]}) + 5'd24;
  assign product_zeros[3] = trailing_zeros8({4'd0, a_narrow[3]}) + trailing_zeros8({4'd0, b_narrow[3]}) + 5'd24;

  // accumulator
  logic [7:0]  c_field;
  logic [22:0] c_fraction;
  logic [23:0] c_significand;
  logic        c_zero;
  logic        c_nan;
  logic        c_inf;
  logic        c_sign;
  logic [9:0]  c_align;
  logic [4:0]  c_zeros;

  assign c_field = in_c[30:23];
  assign c_fraction = in_c[22:0];
  assign c_significand = {24{!in_clear}} & {|c_field, c_fraction};
  assign c_zero = ~|c_significand;
  assign c_nan = !in_clear & &c_field & |c_fraction;
  assign c_inf = !in_clear & &c_field & ~|c_fraction;
  assign c_sign = !in_clear & in_c[31];
  assign c_align = {10{!c_zero}} & ({2'd0, c_field[7:1], c_field[0] | ~|c_field} + 10'd154);
  assign c_zeros = trailing_zeros24(c_significand) + 5'd8;

  // specials, in the order of the arithmetic rules
  logic       any_nan;
  logic [3:0] product_inf;
  logic [3:0] product_invalid;
  logic       positive_inf;
  logic       negative_inf;
  logic       negative_zero;

  assign any_nan = c_nan
                 | (fp8 ? |{a_fp8_nan, b_fp8_nan, &in_scale1, &in_scale2} : |{a_bf16_nan, b_bf16_nan});

  for (genvar i = 0; i < 4; i++) begin : g_inf
    assign product_inf[i] = (a_inf[i] & !b_zero[i]) | (b_inf[i] & !a_zero[i]);
    assign product_invalid[i] = (a_inf[i] & b_zero[i]) | (b_inf[i] & a_zero[i]);
  end

  assign positive_inf = (c_inf & !c_sign) | |(product_inf & ~product_sign);
  assign negative_inf = (c_inf & c_sign) | |(product_inf & product_sign);
  assign negative_zero = c_zero & c_sign & &(product_zero[1:0] & product_sign[1:0])
                       & (!fp8 | &(product_zero[3:2] & product_sign[3:2]));

  logic             special_nan_p2;
  logic             special_invalid_p2;
  logic             special_inf_p2;
  logic             special_sign_p2;
  logic [4:0]       term_sign_p2;
  logic [4:0][9:0]  term_align_p2;
  logic [4:0][4:0]  term_zeros_p2;
  logic [23:0]      significand_c_p2;
  logic [1:0][15:0] product_wide_p2;
  logic [3:2][7:0]  product_narrow_p2;

  always_ff @(posedge clk_p2) begin
    special_nan_p2 <= any_nan | |product_invalid | (positive_inf & negative_inf);
    special_invalid_p2 <= !any_nan & (|product_invalid | (positive_inf & negative_inf));
    special_inf_p2 <= positive_inf | negative_inf;
    special_sign_p2 <= negative_inf | negative_zero;
    term_sign_p2 <= {product_sign & ~product_zero, c_sign & !c_zero};
    term_align_p2 <= {product_align, c_align};
    term_zeros_p2 <= {product_zeros, c_zeros};
    significand_c_p2 <= c_significand;
    product_wide_p2 <= product_wide;
    product_narrow_p2 <= product_narrow;
  end

  // ---- stage 3: largest exponent and shift of each term ----

  logic [4:0][4:0] not_below;
  logic [4:0]      largest;
  logic [9:0]      align_max;
  logic [4:0][9:0] distance;
  logic [4:0][5:0] shift;

  // term i is the largest when no earlier term is as large and no later
  // term is larger, so exactly one term wins
  always_comb begin
    not_below = '0;
    for (int i = 0; i < 5; i++) begin
      for (int j = i + 1; j < 5; j++) begin
        not_below[i][j] = term_align_p2[i] >= term_align_p2[j];
      end
    end
    for (int i = 0; i < 5; i++) begin
      largest[i] = 1'b1;
      for (int j = 0; j < 5; j++) begin
        if (j < i) begin
          largest[i] &= !not_below[j][i];
        end
        if (j > i) begin
          largest[i] &= not_below[i][j];
        end
      end
    end
    align_max = '0;
    for (int i = 0; i < 5; i++) begin
      align_max |= {10{largest[i]}} & term_align_p2[i];
    end
  end

  // a zero term gets no shift so that it adds nothing and sets no sticky
  for (genvar t = 0; t < 5; t++) begin : g_shift
    assign distance[t] = align_max - term_align_p2[t];
    assign shift[t] = {6{|term_align_p2[t]}} & (distance[t][5:0] | {6{|distance[t][9:6]}});
  end

  logic             special_nan_p3;
  logic             special_invalid_p3;
  logic             special_inf_p3;
  logic             special_sign_p3;
  logic [4:0]       term_sign_p3;
  logic [4:0][4:0]  term_zeros_p3;
  logic [4:0][5:0]  shift_p3;
  logic [9:0]       align_max_p3;
  logic [23:0]      significand_c_p3;
  logic [1:0][15:0] product_wide_p3;
  logic [3:2][7:0]  product_narrow_p3;

  always_ff @(posedge clk_p3) begin
    special_nan_p3 <= special_nan_p2;
    special_invalid_p3 <= special_invalid_p2;
    special_inf_p3 <= special_inf_p2;
    special_sign_p3 <= special_sign_p2;
    term_sign_p3 <= term_sign_p2;
    term_zeros_p3 <= term_zeros_p2;
    shift_p3 <= shift;
    align_max_p3 <= align_max;
    significand_c_p3 <= significand_c_p2;
    product_wide_p3 <= product_wide_p2;
    product_narrow_p3 <= product_narrow_p2;
  end

  // ---- stage 4: alignment into the 32-bit field, sticky, carry-save sum ----

  logic [4:0][31:0] field;
  logic [4:0][31:0] aligned;
  logic [4:0]       jam;
  logic [4:0][36:0] term;

  assign field[0] = {significand_c_p3, 8'd0};
  assign field[1] = {product_wide_p3[0], 16'd0};
  assign field[2] = {product_wide_p3[1], 16'd0};
  assign field[3] = {product_narrow_p3[2], 24'd0};
  assign field[4] = {product_narrow_p3[3], 24'd0};

  // a negative term is inverted here and its +1 goes into a free carry bit
  for (genvar t = 0; t < 5; t++) begin : g_align
    assign aligned[t] = field[t] >> shift_p3[t];
    assign jam[t] = shift_p3[t] > {1'b0, term_zeros_p3[t]};
    assign term[t] = {4'd0, aligned[t], jam[t]} ^ {37{term_sign_p3[t]}};
  end

  logic [36:0] sum_a;
  logic [36:0] carry_a;
  logic [36:0] sum_b;
  logic [36:0] carry_b;
  logic [36:0] sum_c;
  logic [36:0] carry_c;
  logic [36:0] sum_d;
  logic [36:0] carry_d;

  assign sum_a = term[0] ^ term[1] ^ term[2];
  assign carry_a = {(term[0][35:0] & term[1][35:0]) | (term[0][35:0] & term[2][35:0]) | (term[1][35:0] & term[2][35:0]), term_sign_p3[0]};
  assign sum_b = term[3] ^ term[4] ^ {36'd0, term_sign_p3[1]};
  assign carry_b = {(term[3][35:0] & term[4][35:0]) | ({35'd0, term_sign_p3[1]} & (term[3][35:0] | term[4][35:0])), term_sign_p3[2]};
  assign sum_c = sum_a ^ carry_a ^ sum_b;
  assign carry_c = {(sum_a[35:0] & carry_a[35:0]) | (sum_a[35:0] & sum_b[35:0]) | (carry_a[35:0] & sum_b[35:0]), term_sign_p3[3]};
  assign sum_d = sum_c ^ carry_c ^ carry_b;
  assign carry_d = {(sum_c[35:0] & carry_c[35:0]) | (sum_c[35:0] & carry_b[35:0]) | (carry_c[35:0] & carry_b[35:0]), term_sign_p3[4]};

  // subnormal limits from the largest exponent: cap = X + 128 is the left
  // shift that brings the 2^-149 bit to the rounding point, and a negative
  // cap becomes a right shift
  logic [10:0] cap;
  logic [9:0]  depth;
  logic [5:0]  right_shift;
  logic [5:0]  cap_clamped;
  logic [9:0]  exponent_base_field;

  assign cap = {1'b0, align_max_p3} - 11'd152;
  assign depth = 10'd152 - align_max_p3;
  assign right_shift = {6{cap[10]}} & (depth[5:0] | {6{|depth[9:6]}});
  assign cap_clamped = cap[10] ? 6'd0 : ((cap > 11'd36) ? 6'd36 : cap[5:0]);
  assign exponent_base_field = align_max_p3 - 10'd151;

  logic        special_nan_p4;
  logic        special_invalid_p4;
  logic        special_inf_p4;
  logic        special_sign_p4;
  logic        jam_p4;
  logic [36:0] sum_p4;
  logic [36:0] carry_p4;
  logic [5:0]  right_shift_p4;
  logic [5:0]  cap_p4;
  logic [9:0]  exponent_base_p4;

  always_ff @(posedge clk_p4) begin
    special_nan_p4 <= special_nan_p3;
    special_invalid_p4 <= special_invalid_p3;
    special_inf_p4 <= special_inf_p3;
    special_sign_p4 <= special_sign_p3;
    jam_p4 <= |jam;
    sum_p4 <= sum_d;
    carry_p4 <= carry_d;
    right_shift_p4 <= right_shift;
    cap_p4 <= cap_clamped;
    exponent_base_p4 <= exponent_base_field;
  end

  // ---- stage 5: carry-propagate add, magnitude, subnormal right shift ----

  logic [36:0] total;
  logic [36:0] total_negated;
  logic [35:0] magnitude;
  logic [35:0] magnitude_shifted;
  logic        shifted_out;

  assign total = sum_p4 + carry_p4;
  assign total_negated = ~sum_p4 + ~carry_p4 + 37'd2;
  assign magnitude = total[36] ? total_negated[35:0] : total[35:0];
  assign magnitude_shifted = magnitude >> right_shift_p4;
  assign shifted_out = |(magnitude & ~({36{1'b1}} << right_shift_p4));

  logic        special_nan_p5;
  logic        special_invalid_p5;
  logic        special_inf_p5;
  logic        special_sign_p5;
  logic        jam_p5;
  logic        sticky_p5;
  logic        sign_p5;
  logic        zero_p5;
  logic [35:0] magnitude_p5;
  logic [5:0]  cap_p5;
  logic [9:0]  exponent_base_p5;

  always_ff @(posedge clk_p5) begin
    special_nan_p5 <= special_nan_p4;
    special_invalid_p5 <= special_invalid_p4;
    special_inf_p5 <= special_inf_p4;
    special_sign_p5 <= special_sign_p4;
    jam_p5 <= jam_p4;
    sticky_p5 <= shifted_out;
    sign_p5 <= total[36];
    zero_p5 <= ~|total;
    magnitude_p5 <= magnitude_shifted;
    cap_p5 <= cap_p4;
    exponent_base_p5 <= exponent_base_p4;
  end

  // ---- stage 6: leading-zero count and normalisation ----

  // a one at the cap limits the count, so a tiny result stops at 2^-149
  logic [35:0] cap_marker;
  logic [5:0]  normalize_shift;
  logic [35:0] normalized;
  logic [9:0]  exponent_field;
  logic        normal;

  assign cap_marker = 36'h8_0000_0000 >> cap_p5;
  assign normalize_shift = leading_zeros36(magnitude_p5 | cap_marker);
  assign normalized = magnitude_p5 << normalize_shift;
  assign normal = normalized[35];
  assign exponent_field = exponent_base_p5 - {4'd0, normalize_shift};

  logic        special_nan_p6;
  logic        special_invalid_p6;
  logic        special_inf_p6;
  logic        special_sign_p6;
  logic        jam_p6;
  logic        sign_p6;
  logic        zero_p6;
  logic        tiny_p6;
  logic        huge_p6;
  logic [7:0]  exponent_p6;
  logic [22:0] fraction_p6;
  logic        guard_p6;
  logic        sticky_p6;

  always_ff @(posedge clk_p6) begin
    special_nan_p6 <= special_nan_p5;
    special_invalid_p6 <= special_invalid_p5;
    special_inf_p6 <= special_inf_p5;
    special_sign_p6 <= special_sign_p5;
    jam_p6 <= jam_p5;
    sign_p6 <= sign_p5;
    zero_p6 <= zero_p5;
    tiny_p6 <= !normal;
    huge_p6 <= normal & (exponent_field[8] | &exponent_field[7:0]);
    exponent_p6 <= {8{normal}} & exponent_field[7:0];
    fraction_p6 <= normalized[34:12];
    guard_p6 <= normalized[11];
    sticky_p6 <= |normalized[10:0] | sticky_p5;
  end

  // ---- stage 7: rounding, specials, packing ----

  logic        round_up;
  logic [30:0] rounded;
  logic        overflow;
  logic        lost;
  logic        finite;

  assign round_up = guard_p6 & (sticky_p6 | fraction_p6[0]);
  assign rounded = {exponent_p6, fraction_p6} + {30'd0, round_up};
  assign overflow = huge_p6 | &rounded[30:23];
  assign lost = jam_p6 | guard_p6 | sticky_p6;
  assign finite = !special_nan_p6 & !special_inf_p6 & !zero_p6;

  always_comb begin
    if (special_nan_p6) begin
      out_result = 32'h7FC0_0000;
    end
    else if (special_inf_p6) begin
      out_result = {special_sign_p6, 8'hFF, 23'd0};
    end
    else if (zero_p6) begin
      out_result = {special_sign_p6, 31'd0};
    end
    else if (overflow) begin
      out_result = {sign_p6, 8'hFF, 23'd0};
    end
    else begin
      out_result = {sign_p6, rounded};
    end
  end

  assign out_valid = valid[6];
  assign out_invalid = valid[6] & special_invalid_p6;
  assign out_overflow = valid[6] & finite & overflow;
  assign out_underflow = valid[6] & finite & tiny_p6 & lost;
  assign out_inexact = valid[6] & finite & (lost | overflow);

endmodule
