package vpu_arith_pkg;

  localparam logic [1:0] FMT_BF16 = 2'd0;
  localparam logic [1:0] FMT_E4M3 = 2'd1;
  localparam logic [1:0] FMT_E5M2 = 2'd2;

  localparam logic [31:0] CANONICAL_NAN = 32'h7FC0_0000;

  typedef struct packed {
    logic [31:0] result;
    logic        invalid;
    logic        overflow;
    logic        underflow;
    logic        inexact;
  } dpu_result_t;

  typedef struct {
    bit     nan;
    bit     inf;
    bit     sign;
    longint significand;
    int     exponent;
  } operand_t;

  // (-1)^S x M x 2^Q from sign, exponent and fraction fields
  function automatic operand_t decode(logic sign, int exponent_field, int fraction_field,
                                      int exponent_bits, int fraction_bits, int bias,
                                      bit has_infinity);
    operand_t value;
    int exponent_max;

    exponent_max = (1 << exponent_bits) - 1;
    value.nan = 0;
    value.inf = 0;
    value.sign = sign;
    value.significand = 0;
    value.exponent = 0;

    if (has_infinity && exponent_field == exponent_max) begin
      value.nan = (fraction_field != 0);
      value.inf = (fraction_field == 0);
    end else if (!has_infinity && exponent_field == exponent_max
                 && fraction_field == (1 << fraction_bits) - 1) begin
      value.nan = 1;
    end else if (exponent_field == 0) begin
      value.significand = fraction_field;
      value.exponent = 1 - bias - fraction_bits;
    end else begin
      value.significand = (longint'(1) << fraction_bits) + fraction_field;
      value.exponent = exponent_field - bias - fraction_bits;
    end
    return value;
  endfunction

  function automatic operand_t decode_bf16(logic [15:0] bits);
    return decode(bits[15], int'(bits[14:7]), int'(bits[6:0]), 8, 7, 127, 1);
  endfunction

  function automatic operand_t decode_fp8(logic [7:0] bits, logic [1:0] format);
    if (format == FMT_E4M3)
      return decode(bits[7], int'(bits[6:3]), int'(bits[2:0]), 4, 3, 7, 0);
    return decode(bits[7], int'(bits[6:2]), int'(bits[1:0]), 5, 2, 15, 1);
  endfunction

  function automatic operand_t decode_fp32(logic [31:0] bits);
    return decode(bits[31], int'(bits[30:23]), int'(bits[22:0]), 8, 23, 127, 1);
  endfunction

  function automatic bit is_zero(operand_t value);
    return !value.nan && !value.inf && value.significand == 0;
  endfunction

  // one FP32 element of a VDOT beat, for legal format pairs only, with L, the
  // position of the leading one of |P| (-1 for a special result or a zero P)
  function automatic dpu_result_t dpu_evaluate(logic [31:0] a, logic [31:0] b, logic [31:0] c,
                                               logic clear, logic [1:0] fmt1, logic [1:0] fmt2,
                                               logic [7:0] scale1, logic [7:0] scale2,
                                               output int lead_position);
    dpu_result_t out;
    operand_t    source1 [4];
    operand_t    source2 [4];
    operand_t    accumulator;
    bit          fp8;
    int          products;
    int          term_count;
    bit          term_sign [5];
    bit          term_inf [5];
    longint      term_significand [5];
    int          term_exponent [5];
    int          term_width [5];
    bit          any_nan;
    bit          any_inf;
    bit          inf_positive;
    bit          inf_negative;
    bit          invalid;
    bit          all_zero;
    bit          all_negative_zero;
    int          align;
    longint      sum;
    longint      magnitude;
    longint      aligned;
    bit          jammed;
    bit          dropped;
    int          shift;
    int          lead;
    int          exponent;
    int          cut;
    longint      kept;
    bit          guard;
    bit          sticky;
    bit          sign;
    bit          inexact;
    bit          tiny;

    out = '0;
    lead_position = -1;
    fp8 = (fmt1 != FMT_BF16);
    products = fp8 ? 4 : 2;

    // operands
    for (int i = 0; i < 4; i++) begin
      if (fp8) begin
        source1[i] = decode_fp8(a[8*i +: 8], fmt1);
        source2[i] = decode_fp8(b[8*i +: 8], fmt2);
      end else if (i < 2) begin
        source1[i] = decode_bf16(a[16*i +: 16]);
        source2[i] = decode_bf16(b[16*i +: 16]);
      end
    end
    if (clear)
      accumulator = decode_fp32(32'h0000_0000);
    else
      accumulator = decode_fp32(c);

    // rule 1: quiet NaN, no flag
    any_nan = accumulator.nan;
    for (int i = 0; i < products; i++)
      any_nan |= source1[i].nan | source2[i].nan;
    if (fp8 && (scale1 == 8'hFF || scale2 == 8'hFF))
      any_nan = 1;
    if (any_nan) begin
      out.result = CANONICAL_NAN;
      return out;
    end

    // terms: accumulator first, then the products
    term_count = products + 1;
    term_sign[0] = accumulator.sign;
    term_inf[0] = accumulator.inf;
    term_significand[0] = accumulator.significand;
    term_exponent[0] = accumulator.exponent;
    term_width[0] = 24;
    invalid = 0;
    for (int i = 0; i < products; i++) begin
      term_sign[i+1] = source1[i].sign ^ source2[i].sign;
      term_inf[i+1] = source1[i].inf | source2[i].inf;
      if ((source1[i].inf && is_zero(source2[i])) || (source2[i].inf && is_zero(source1[i])))
        invalid = 1;
      term_significand[i+1] = source1[i].significand * source2[i].significand;
      term_exponent[i+1] = source1[i].exponent + source2[i].exponent;
      if (fp8)
        term_exponent[i+1] += (int'(scale1) - 127) + (int'(scale2) - 127);
      term_width[i+1] = fp8 ? 8 : 16;
    end

    // rules 2 and 3: infinities
    any_inf = 0;
    inf_positive = 0;
    inf_negative = 0;
    for (int t = 0; t < term_count; t++) begin
      if (term_inf[t]) begin
        any_inf = 1;
        if (term_sign[t])
          inf_negative = 1;
        else
          inf_positive = 1;
      end
    end
    if (inf_positive && inf_negative)
      invalid = 1;
    if (invalid) begin
      out.result = CANONICAL_NAN;
      out.invalid = 1;
      return out;
    end
    if (any_inf) begin
      out.result = {inf_negative, 8'hFF, 23'd0};
      return out;
    end

    // all terms zero
    all_zero = 1;
    all_negative_zero = 1;
    for (int t = 0; t < term_count; t++) begin
      if (term_significand[t] != 0)
        all_zero = 0;
      if (!term_sign[t])
        all_negative_zero = 0;
    end
    if (all_zero) begin
      out.result = {all_negative_zero, 31'd0};
      return out;
    end

    // alignment exponent X
    align = -2147483647;
    for (int t = 0; t < term_count; t++) begin
      if (term_significand[t] != 0 && term_exponent[t] + term_width[t] > align)
        align = term_exponent[t] + term_width[t];
    end

    // integer sum in units of 2^(X-33)
    sum = 0;
    dropped = 0;
    for (int t = 0; t < term_count; t++) begin
      if (term_significand[t] == 0)
        continue;
      shift = term_exponent[t] - align + 32;
      if (shift >= 0) begin
        aligned = term_significand[t] << shift;
        jammed = 0;
      end else if (-shift >= 62) begin
        aligned = 0;
        jammed = 1;
      end else begin
        aligned = term_significand[t] >> (-shift);
        jammed = (term_significand[t] & ((longint'(1) << (-shift)) - 1)) != 0;
      end
      dropped |= jammed;
      if (term_sign[t])
        sum -= 2 * aligned + longint'(jammed);
      else
        sum += 2 * aligned + longint'(jammed);
    end

    if (sum == 0) begin
      out.result = 32'h0000_0000;
      return out;
    end

    // round once to FP32
    sign = (sum < 0);
    magnitude = sign ? -sum : sum;
    lead = 0;
    for (int i = 0; i < 63; i++)
      if (magnitude[i])
        lead = i;
    lead_position = lead;
    exponent = lead + align - 33;
    tiny = (exponent < -126);
    if (tiny)
      cut = -116 - align;
    else
      cut = lead - 23;

    if (cut <= 0) begin
      kept = magnitude << (-cut);
      guard = 0;
      sticky = 0;
    end else if (cut > 60) begin
      kept = 0;
      guard = 0;
      sticky = 1;
    end else begin
      kept = magnitude >> cut;
      guard = magnitude[cut-1];
      sticky = (magnitude & ((longint'(1) << (cut - 1)) - 1)) != 0;
    end
    if (guard && (sticky || kept[0]))
      kept += 1;
    inexact = dropped | guard | sticky;

    if (tiny) begin
      out.result = {sign, kept[30:0]};
    end else begin
      if (kept == (longint'(1) << 24)) begin
        kept = longint'(1) << 23;
        exponent += 1;
      end
      if (exponent > 127) begin
        out.result = {sign, 8'hFF, 23'd0};
        out.overflow = 1;
        inexact = 1;
      end else begin
        out.result = {sign, 8'(exponent + 127), kept[22:0]};
      end
    end
    out.inexact = inexact;
    out.underflow = tiny && inexact;
    return out;
  endfunction

  function automatic dpu_result_t dpu_element(logic [31:0] a, logic [31:0] b, logic [31:0] c,
                                              logic clear, logic [1:0] fmt1, logic [1:0] fmt2,
                                              logic [7:0] scale1, logic [7:0] scale2);
    int lead_position;
    return dpu_evaluate(a, b, c, clear, fmt1, fmt2, scale1, scale2, lead_position);
  endfunction

endpackage
