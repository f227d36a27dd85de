Arithmetic
==========

Each DPU computes one FP32 element of a VDOT beat: the accumulator C (or +0
with the clear flag) plus two BF16 products or four FP8 products, rounded
once. The reference model and the RTL follow this section bit for bit.

Formats
-------

========  ====  ========  ====  ==================  ======================
Format    Exp   Fraction  Bias  Exponent all ones   Exponent zero
========  ====  ========  ====  ==================  ======================
BF16      8     7         127   infinity or NaN     zero or subnormal
E4M3      4     3         7     normal, except      zero or subnormal
                                S.1111.111 is NaN
E5M2      5     2         15    infinity or NaN     zero or subnormal
FP32      8     23        127   infinity or NaN     zero or subnormal
E8M0      8     0         127   0xFF is NaN         2^-127
========  ====  ========  ====  ==================  ======================

E4M3 has no infinity. An E8M0 scale s stands for 2^(s-127).

Every finite operand is taken as (-1)^S x M x 2^Q, with an integer
significand M and the exponent Q of its least significant bit.

========  ==================  =====================  ====================
Format    Normal M            Normal Q               Subnormal M, Q
========  ==================  =====================  ====================
BF16      128 + F             E - 134                F, -133
E4M3      8 + F               E - 10                 F, -9
E5M2      4 + F               E - 17                 F, -16
FP32      2^23 + F            E - 150                F, -149
========  ==================  =====================  ====================

Products
--------

Product i has sign Sa xor Sb, significand Ma x Mb and exponent Qa + Qb.
For FP8 the exponent also gains (s1 - 127) + (s2 - 127), where s1 and s2
are the block scales of the lane for vs1 and vs2. Each term t (the
accumulator and every product) has a field width W: 24 for the
accumulator, 16 for a BF16 product and 8 for an FP8 product. Its alignment
exponent is X_t = Q_t + W. A term whose significand is zero is a zero term.

Special results
---------------

Specials are decided before the sum, in this order.

1. NaN if any operand of the beat is NaN (an element of vs1 or vs2, or C
   when the clear flag is 0), or, for FP8, if s1 or s2 is 0xFF. The
   invalid flag is not raised. With the clear flag, C is +0 whatever vd
   holds.
2. NaN with the invalid flag if a product is infinity times zero, or if the
   infinite terms (infinite products and C) do not all have the same sign.
3. Infinity of that sign if any term is infinite. No flag is raised.

Every NaN result is 0x7FC00000.

Finite sum
----------

If every term is a zero term, the result is -0 when C and every product
are negative zeros, and +0 otherwise, with no flag.

Otherwise let X be the largest X_t of the non-zero terms. Each non-zero
term is aligned to a field of F = 32 bits whose most significant bit has
weight 2^(X-1): its significand shifted is

    A_t = floor(M_t x 2^(Q_t - X + F)),  with sticky bit J_t = 1 if the
    floor dropped a non-zero part, else 0,

and the term contributes (-1)^S_t x (2 A_t + J_t) to the integer sum

    P = sum over non-zero terms of (-1)^S_t x (2 A_t + J_t)

whose unit has weight 2^(X - F - 1). A_t is exact whenever the term lies
within the field, and the sticky bit is jammed into one bit below it. Note
that the result is not always the correctly rounded exact sum. Where a sum
cancels so far that the leading one of P is at bit 24 or lower, the jam
bit becomes the guard bit, and the result can lie up to 0.75 ulp from the
exact sum (E4M3 0x01 x 0x01 at scale 127 with C = 0xB5000005 gives
0x365FFFFE). Where jam bits of opposite sign cancel, P can be 0 while the
exact sum is not. Both are the defined results of the unit.

If P is 0, the result is +0 with no flag. Otherwise the result sign is that of P, and
the magnitude |P| x 2^(X - F - 1) is rounded to FP32 once:

* L is the position of the leading one of |P|, and E = L + X - F - 1 is
  the unbiased exponent of the exact value.
* If E >= -126, the 24 bits from L down are kept. Otherwise the kept bits
  are those of weight 2^-149 and above (a subnormal).
* The discarded bits give a guard bit (the first below the kept ones) and
  a sticky bit (the OR of the rest). The kept value is incremented when
  guard is 1 and either sticky or its own least significant bit is 1 (round
  to nearest, ties to even).
* A subnormal that rounds up to 2^23 becomes the smallest normal, and a
  normal that rounds up to 2^24 moves to E + 1.
* If E, after rounding, exceeds 127, the result is infinity of the sign.

Flags
-----

==========  ===============================================================
Flag        Raised by a result when
==========  ===============================================================
invalid     rule 2 above applies
overflow    the finite sum rounds to infinity
underflow   P is not 0, E < -126 before rounding, and the
            result is inexact
inexact     P is not 0 and any J_t, guard or sticky bit is
            1, or it overflows
==========  ===============================================================

Flags are sticky in the lane and are ORed over both DPUs and all lanes in
``FLAGS``.
