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

  // fp8 drops the cross partial products, so one array gives two 4-bit
  // products, that of the high nibbles in the high byte
  function automatic logic [15:0] multiply(logic [7:0] a, logic [7:0] b, logic split);
    logic [7:0] row;

    multiply = '0;
    for (int j = 0; j < 8; j++) begin
      row = {8{b[j]}} & a;
      if (split) begin
        row = row & ((j < 4) ? 8'h0F : 8'hF0);
      end
      multiply = multiply + (16'(row) << j);
    end
  endfunction

  function automatic logic [36:0] majority(logic [36:0] x, logic [36:0] y, logic [36:0] z);
    majority = (x & y) | (x & z) | (y & z);
  endfunction

  function automatic logic [5:0] leading_zeros(logic [35:0] value);
    leading_zeros = 6'd36;
    for (int i = 0; i < 36; i++) begin
      if (value[i]) begin
        leading_zeros = 6'(35 - i);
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

  // stage 2: unpack, exponent sums, products, specials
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
    logic [6:0] a_fraction;
    logic [6:0] b_fraction;

    assign a_field = in_a[16*i+7 +: 8];
    assign b_field = in_b[16*i+7 +: 8];
    assign a_fraction = in_a[16*i +: 7];
    assign b_fraction = in_b[16*i +: 7];
    assign a_bf16_significand[i] = {|a_field, a_fraction};
    assign b_bf16_significand[i] = {|b_field, b_fraction};
    assign a_bf16_exponent[i] = {a_field[7:1], a_field[0] | ~|a_field};
    assign b_bf16_exponent[i] = {b_field[7:1], b_field[0] | ~|b_field};
    assign a_bf16_nan[i] = &a_field & |a_fraction;
    assign b_bf16_nan[i] = &b_field & |b_fraction;
    assign a_bf16_inf[i] = &a_field & ~|a_fraction;
    assign b_bf16_inf[i] = &b_field & ~|b_fraction;
  end

  // fp8 elements, E4M3 exponent offset by 7 to share the E5M2 bias
  logic [3:0][3:0] a_fp8_significand;
  logic [3:0][3:0] b_fp8_significand;
  logic [3:0][4:0] a_fp8_exponent;
  logic [3:0][4:0] b_fp8_exponent;
  logic [3:0]      a_fp8_nan;
  logic [3:0]      b_fp8_nan;
  logic [3:0]      a_fp8_inf;
  logic [3:0]      b_fp8_inf;

  for (genvar i = 0; i < 4; i++) begin : g_fp8
    logic [6:0] a_bits;
    logic [6:0] b_bits;
    logic [4:0] a_e5;
    logic [4:0] b_e5;
    logic [3:0] a_e4;
    logic [3:0] b_e4;

    assign a_bits = in_a[8*i +: 7];
    assign b_bits = in_b[8*i +: 7];
    assign a_e5 = a_bits[6:2];
    assign b_e5 = b_bits[6:2];
    assign a_e4 = a_bits[6:3];
    assign b_e4 = b_bits[6:3];

    assign a_fp8_significand[i] = a_e5m2 ? {1'b0, |a_e5, a_bits[1:0]} : {|a_e4, a_bits[2:0]};
    assign b_fp8_significand[i] = b_e5m2 ? {1'b0, |b_e5, b_bits[1:0]} : {|b_e4, b_bits[2:0]};
    assign a_fp8_exponent[i] = a_e5m2 ? {a_e5[4:1], a_e5[0] | ~|a_e5}
                                      : {1'b0, a_e4[3:1], a_e4[0] | ~|a_e4} + 5'd7;
    assign b_fp8_exponent[i] = b_e5m2 ? {b_e5[4:1], b_e5[0] | ~|b_e5}
                                      : {1'b0, b_e4[3:1], b_e4[0] | ~|b_e4} + 5'd7;
    assign a_fp8_nan[i] = a_e5m2 ? (&a_e5 & |a_bits[1:0]) : &a_bits;
    assign b_fp8_nan[i] = b_e5m2 ? (&b_e5 & |b_bits[1:0]) : &b_bits;
    assign a_fp8_inf[i] = a_e5m2 & &a_e5 & ~|a_bits[1:0];
    assign b_fp8_inf[i] = b_e5m2 & &b_e5 & ~|b_bits[1:0];
  end

  // product slots
  logic [3:0][7:0] a_exponent;
  logic [3:0][7:0] b_exponent;
  logic [3:0]      a_sign;
  logic [3:0]      b_sign;
  logic [3:0]      a_zero;
  logic [3:0]      b_zero;
  logic [3:0]      a_inf;
  logic [3:0]      b_inf;

  for (genvar i = 0; i < 2; i++) begin : g_wide
    assign a_exponent[i] = fp8 ? {3'd0, a_fp8_exponent[i]} : a_bf16_exponent[i];
    assign b_exponent[i] = fp8 ? {3'd0, b_fp8_exponent[i]} : b_bf16_exponent[i];
    assign a_sign[i] = fp8 ? in_a[8*i+7] : in_a[16*i+15];
    assign b_sign[i] = fp8 ? in_b[8*i+7] : in_b[16*i+15];
    assign a_zero[i] = fp8 ? ~|a_fp8_significand[i] : ~|a_bf16_significand[i];
    assign b_zero[i] = fp8 ? ~|b_fp8_significand[i] : ~|b_bf16_significand[i];
    assign a_inf[i] = fp8 ? a_fp8_inf[i] : a_bf16_inf[i];
    assign b_inf[i] = fp8 ? b_fp8_inf[i] : b_bf16_inf[i];
  end

  for (genvar i = 2; i < 4; i++) begin : g_narrow
    assign a_exponent[i] = {3'd0, a_fp8_exponent[i]};
    assign b_exponent[i] = {3'd0, b_fp8_exponent[i]};
    assign a_sign[i] = in_a[8*i+7];
    assign b_sign[i] = in_b[8*i+7];
    assign a_zero[i] = !fp8 | ~|a_fp8_significand[i];
    assign b_zero[i] = !fp8 | ~|b_fp8_significand[i];
    assign a_inf[i] = fp8 & a_fp8_inf[i];
    assign b_inf[i] = fp8 & b_fp8_inf[i];
  end

  // array 0 serves slots 0 and 2, array 1 slots 1 and 3
  logic [1:0][15:0] product;
  logic [1:0][15:0] product_wide;
  logic [3:2][7:0]  product_narrow;

  for (genvar i = 0; i < 2; i++) begin : g_multiply
    logic [7:0] a_operand;
    logic [7:0] b_operand;

    assign a_operand = fp8 ? {a_fp8_significand[i], a_fp8_significand[i+2]} : a_bf16_significand[i];
    assign b_operand = fp8 ? {b_fp8_significand[i], b_fp8_significand[i+2]} : b_bf16_significand[i];
    assign product[i] = multiply(a_operand, b_operand, fp8);
    assign product_wide[i] = {product[i][15:8], product[i][7:0] & {8{!fp8}}};
    assign product_narrow[i+2] = product[i][7:0] & {8{fp8}};
  end

  // alignment exponents are kept as X + 280, at least 2 for a non-zero
  // term, and a zero term carries 0 so that it never sets X
  logic [8:0]      exponent_base;
  logic [3:0]      product_zero;
  logic [3:0]      product_sign;
  logic [3:0][9:0] product_align;

  assign exponent_base = fp8 ? {1'b0, in_scale1} + {1'b0, in_scale2} : 9'd28;

  for (genvar i = 0; i < 4; i++) begin : g_product
    assign product_zero[i] = a_zero[i] | b_zero[i];
    assign product_sign[i] = a_sign[i] ^ b_sign[i];
    assign product_align[i] = {10{!product_zero[i]}}
                            & ({2'd0, a_exponent[i]} + {2'd0, b_exponent[i]} + {1'b0, exponent_base});
  end

  // accumulator
  logic [7:0]  c_field;
  logic [22:0] c_fraction;
  logic [23:0] c_significand;
  logic        c_zero;
  logic        c_nan;
  logic        c_inf;
  logic        c_sign;
  logic [9:0]  c_align;

  assign c_field = in_c[30:23];
  assign c_fraction = in_c[22:0];
  assign c_significand = {24{!in_clear}} & {|c_field, c_fraction};
  assign c_zero = ~|c_significand;
  assign c_nan = !in_clear & &c_field & |c_fraction;
  assign c_inf = !in_clear & &c_field & ~|c_fraction;
  assign c_sign = !in_clear & in_c[31];
  assign c_align = {10{!c_zero}} & ({2'd0, c_field[7:1], c_field[0] | ~|c_field} + 10'd154);

  // specials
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
    significand_c_p2 <= c_significand;
    product_wide_p2 <= product_wide;
    product_narrow_p2 <= product_narrow;
  end

  // stage 3: largest exponent, shift of each term
  logic [9:0]      align_low;
  logic [9:0]      align_high;
  logic [9:0]      align_four;
  logic [9:0]      align_max;
  logic [4:0][9:0] distance;
  logic [4:0][5:0] shift;

  assign align_low = (term_align_p2[0] > term_align_p2[1]) ? term_align_p2[0] : term_align_p2[1];
  assign align_high = (term_align_p2[2] > term_align_p2[3]) ? term_align_p2[2] : term_align_p2[3];
  assign align_four = (align_low > align_high) ? align_low : align_high;
  assign align_max = (align_four > term_align_p2[4]) ? align_four : term_align_p2[4];

  // shifts of 32 and more clear the field and saturate
  for (genvar t = 0; t < 5; t++) begin : g_shift
    assign distance[t] = align_max - term_align_p2[t];
    assign shift[t] = distance[t][5:0] | {6{|distance[t][9:6]}};
  end

  logic             special_nan_p3;
  logic             special_invalid_p3;
  logic             special_inf_p3;
  logic             special_sign_p3;
  logic [4:0]       term_sign_p3;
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
    shift_p3 <= shift;
    align_max_p3 <= align_max;
    significand_c_p3 <= significand_c_p2;
    product_wide_p3 <= product_wide_p2;
    product_narrow_p3 <= product_narrow_p2;
  end

  // stage 4: alignment into the 32-bit field, jam bits, carry-save sum
  logic [4:0][31:0] field;
  logic [4:0][31:0] aligned;
  logic [4:0]       jam;
  logic [4:0][36:0] term;

  assign field[0] = {significand_c_p3, 8'd0};
  assign field[1] = {product_wide_p3[0], 16'd0};
  assign field[2] = {product_wide_p3[1], 16'd0};
  assign field[3] = {product_narrow_p3[2], 24'd0};
  assign field[4] = {product_narrow_p3[3], 24'd0};

  for (genvar t = 0; t < 5; t++) begin : g_align
    assign aligned[t] = field[t] >> shift_p3[t];
    assign jam[t] = |(field[t] & ~({32{1'b1}} << shift_p3[t]));
    assign term[t] = {4'd0, {aligned[t], jam[t]} ^ {33{term_sign_p3[t]}}};
  end

  // a negative term is inverted in 33 bits, its +1 goes into a free carry
  // bit and the sign extension of all of them is added once as -count x 2^33
  logic [2:0]  negative_count;
  logic [3:0]  extension;
  logic [36:0] sum_a;
  logic [36:0] carry_a;
  logic [36:0] sum_b;
  logic [36:0] carry_b;
  logic [36:0] sum_c;
  logic [36:0] carry_c;
  logic [36:0] sum_d;
  logic [36:0] carry_d;
  logic [36:0] extra;

  assign negative_count = 3'(term_sign_p3[0]) + 3'(term_sign_p3[1]) + 3'(term_sign_p3[2])
                        + 3'(term_sign_p3[3]) + 3'(term_sign_p3[4]);
  assign extension = 4'd0 - {1'b0, negative_count};
  assign extra = {extension, 32'd0, term_sign_p3[1]};

  assign sum_a = term[0] ^ term[1] ^ term[2];
  assign carry_a = (majority(term[0], term[1], term[2]) << 1) | 37'(term_sign_p3[0]);
  assign sum_b = term[3] ^ term[4] ^ extra;
  assign carry_b = (majority(term[3], term[4], extra) << 1) | 37'(term_sign_p3[2]);
  assign sum_c = sum_a ^ carry_a ^ sum_b;
  assign carry_c = (majority(sum_a, carry_a, sum_b) << 1) | 37'(term_sign_p3[3]);
  assign sum_d = sum_c ^ carry_c ^ carry_b;
  assign carry_d = (majority(sum_c, carry_c, carry_b) << 1) | 37'(term_sign_p3[4]);

  // cap = X + 128 is the left shift that brings the 2^-149 bit to the
  // rounding point, and below X = -128 the sum moves right instead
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

  // stage 5: carry-propagate add, magnitude, right shift of tiny sums
  logic [36:0] total;
  logic [35:0] magnitude;
  logic [35:0] magnitude_shifted;
  logic        shifted_out;

  assign total = sum_p4 + carry_p4;
  assign magnitude = (total[35:0] ^ {36{total[36]}}) + {35'd0, total[36]};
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

  // stage 6: leading-zero count and normalisation
  // a one planted at the cap stops the count, so a tiny sum ends at 2^-149
  logic [35:0] cap_marker;
  logic [5:0]  normalize_shift;
  logic [35:0] normalized;
  logic [9:0]  exponent_field;
  logic        normal;

  assign cap_marker = 36'h8_0000_0000 >> cap_p5;
  assign normalize_shift = leading_zeros(magnitude_p5 | cap_marker);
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
    huge_p6 <= normal & (exponent_field > 10'd254);
    exponent_p6 <= {8{normal}} & exponent_field[7:0];
    fraction_p6 <= normalized[34:12];
    guard_p6 <= normalized[11];
    sticky_p6 <= |normalized[10:0] | sticky_p5;
  end

  // stage 7: rounding, specials, packing
  // a carry out of the fraction raises the exponent, which also turns a
  // subnormal into the smallest normal and 2^128 into infinity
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
