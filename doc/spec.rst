===========================================
Acquisition Engine Functional Specification
===========================================

.. ============================================================================
.. spec.rst
.. Arithmetic and data flow of the acquisition engine
.. ============================================================================

1 Design
========

The acquisition engine ``acq_engine`` searches a 2-bit complex snapshot for one
satellite at one coarse Doppler hypothesis. Every 1 ms code period of 2,048
samples is wiped off by a carrier NCO, transformed by a 2,048-point FFT,
multiplied by the stored conjugate code spectrum and transformed back. A
window of 128 half-chip delay bins of the result is scaled to 8 bits and
stored as one row of the correlation matrix. After 32 periods the matrix is
read across periods with a code-Doppler slip, transformed by a 32-point
Doppler FFT and added as power into a 128 x 32 noncoherent grid. The eight
strongest grid cells are reported after every block of 32 periods.

This document defines every value that the engine computes, exactly enough
for the bit-exact reference model. Ports, packets and the order of events are
defined in the interface specification. In the formulas below ``x >>> k`` is
an arithmetic right shift (rounding toward minus infinity) and ``round_k(x)``
is ``(x + 2**(k-1)) >>> k``.

2 Samples and carrier wipe-off
==============================

2.1 Sample format
-----------------

A stream beat carries eight samples. Sample k of a beat is in
``tdata[4k+3:4k]``, with I in bits ``4k+1:4k`` and Q in bits ``4k+3:4k+2``.
Each component is sign and magnitude, as the table below gives.

.. table:: Component code

   ====== ===== =====
   bits   sign  value
   ====== ===== =====
   00     \+    +1
   01     \+    +3
   10     \-    -1
   11     \-    -3
   ====== ===== =====

Sample n of a hypothesis is sample ``n mod 8`` of beat ``n / 8`` counted from
the beat that begins the hypothesis (section 2.3). Period p holds samples
2048p to 2048p + 2047, and point i of its FFT input is sample 2048p + i.

2.2 NCO and wipe-off
--------------------

The NCO phase of sample n is ``phase(n) = (n * F) mod 2**32``, where F is the
32-bit NCO frequency word of the configuration. The phase runs on across all
periods of a hypothesis and starts at zero at its sample 0. The upper three
bits ``k = phase(n)[31:29]`` select the carrier value c(k) below, the sector
midpoints of the unit circle scaled to integers.

.. table:: Carrier values

   === ===== =====
   k   c_I   c_Q
   === ===== =====
   0   2     1
   1   1     2
   2   -1    2
   3   -2    1
   4   -2    -1
   5   -1    -2
   6   1     -2
   7   2     -1
   === ===== =====

The wiped sample is the product of the sample s with the conjugate carrier,
``y_I = s_I c_I + s_Q c_Q`` and ``y_Q = s_Q c_I - s_I c_Q``. Its components
lie in -9 to +9 and enter the FFT as 12-bit signed values.

2.3 Snapshot start
------------------

A start or an abort makes the ingress discard beats until a beat with
``s_axis_tuser`` set, and that beat is beat 0 of the hypothesis. While the
first period is being filled, any later beat with ``s_axis_tuser`` set
restarts the fill at point 0 with the NCO phase at zero, so beats that an
earlier snapshot left in the FIFO never reach the result. After the first
period's fill ``s_axis_tuser`` is ignored as data and sets the status flag
``snapshot_restart`` of the hypothesis, which every later result reports.
The flag is set when a period takes the beat, and the result of the block
whose periods take the beat is the first to report it.

3 FFT datapath
==============

3.1 Work buffer layout
----------------------

A work-buffer word holds two points. Word w (0 to 1023) holds point w in bits
23:0 and point w + 1024 in bits 47:24. A point holds I in its bits 11:0 and Q
in bits 23:12, each 12-bit two's complement. Word w lies in bank
``{w[1], parity(w[9:0])}`` (bank 0 to 3, bank bit 1 first) at address
``w[9:2]``. The banks are the macros WB0 to WB3.

3.2 Passes
----------

A period is transformed in 21 passes of 1,024 radix-2 butterflies. The
forward transform is decimation in frequency on natural-order input, the
inverse is decimation in time on bit-reversed input, so the output is in
natural order. W is ``exp(-j 2 pi / 2048)``.

.. table:: Passes of one period

   ========= ================= ========= ==================================================
   pass      stage             span      butterfly on points (a, b) = (i, i + span)
   ========= ================= ========= ==================================================
   1 to 10   forward, s = 0-9  1024 >> s a' = a + b, b' = (a - b) W^k, k = (i mod span) << s
   11        fused             1         section 3.5
   12 to 21  inverse, t = 1-10 1 << t    u = b conj(W^k), a' = a + u, b' = a - u,
                                         k = (i mod span) << (10 - t)
   ========= ================= ========= ==================================================

The inputs of every pass are first shifted right by the pass shift s_p
(section 3.4). A product with a twiddle is
``round_10(x * w12)`` on each component of the complex product, with the
12-bit twiddle w12 of section 3.3. Sums are exact. Every written component
fits 12 bits.

3.3 Twiddles
------------

The twiddle octant TW holds, in word m (0 to 255), ``c16 = min(65535,
round(65536 cos(2 pi (m+1) / 2048)))`` in bits 15:0 and ``s16 = round(65536
sin(2 pi (m+1) / 2048))`` in bits 31:16. The sequencer loads it by a twiddle
packet. A 16-bit value v becomes the 12-bit operand ``(v + 32) >> 6``, so 1.0
is 1024.

For a twiddle index k (0 to 1023), let q = k[9] and r = k[8:0]. The pair
(C, S), with cos = C/1024 and sin = S/1024 of the angle 2 pi k / 2048, is:

- r = 0: (1024, 0);
- r in 1 to 256: the 12-bit operands of word r - 1, (c12, s12);
- r in 257 to 511: the operands of word 511 - r, swapped, (s12, c12);
- then, where q = 1, (C, S) becomes (-S, C).

W^k is (C, -S) and conj(W^k) is (C, S). In the first forward pass and the
last inverse pass the two butterflies of a cycle have indices k and k + 512,
which share one octant word.

3.4 Block floating point
------------------------

The shift of pass 1 is 0. The shift of every later pass is taken from all
components written by the pass before it: 0 if every one lies in -512 to
511, 1 if every one lies in -1024 to 1023, else 2. An input component x
enters the butterfly as ``x >>> s_p``. The FFT exponent of the period is the
sum of the 21 shifts (0 to 42).

3.5 Fused pass
--------------

Pass 11 joins the last forward stage, the code multiply and the first inverse
stage. For even i it takes the points a = i and b = i + 1 of one pair and
computes, after the input shift:

- f0 = a + b and f1 = a - b;
- g0 = round_9(f0 * C[i]) and g1 = round_9(f1 * C[i+1]) on each component,
  where C[i] is the stored conjugate code bin of point position i (8-bit I
  and Q), so the shift of 9 takes the 7 fraction bits of the code and a fixed
  2 bits of scaling;
- a' = g0 + g1 and b' = g0 - g1.

3.6 Butterfly order and banks
-----------------------------

Each cycle of a pass reads two words (w_lo, w_hi) and writes them back eight
macro clock edges later. The two words differ in one bit d of w: d = 9 for
passes 1 and 21 (whose butterflies each lie inside one word, so a cycle takes
words w and w + 512), d = 10 - s for forward stage s from 1 to 9, d = 0 for
pass 11 and for the last pass of a code load, and d = t for inverse stage t
from 1 to 9. Cycle c (0 to 511) reads:

- for d other than 1: w_lo has bit d clear and bit 1 equal to c[3], and its
  other bits, from low to high, equal to c[0], c[1], c[2], c[4], c[5] and so
  on in turn;
- for d = 1: w_lo[9:2] = {c[8:4], c[2:0]}, w_lo[1] = 0 and w_lo[0] chosen so
  that parity(w_lo) = c[3];
- w_hi is w_lo with bit d set.

The two words of a cycle always lie in banks of opposite parity. Because
bank bit 1 (or, where d = 1, the parity of w_lo) changes every eight cycles,
the two banks that a cycle writes are never the two that it reads. A pass
starts only after the last write of the pass before it. The RTL asserts in
every simulation that no bank is accessed twice in one cycle and that every
word is written exactly eight macro edges after its read.

With one butterfly lane (``BUTTERFLIES`` = 1) every pass takes 1,024 cycles
and the same values result.

3.7 Code spectrum
-----------------

A code packet holds the 1,023 chips of the satellite's code, chip j in bit
j mod 32 of payload word j / 32. Point i of the code transform is +1 (I) if
chip ``(1023 i) >> 11`` is 0 and -1 if it is 1, with Q = 0. The code is
transformed forward by passes 1 to 10 of the table in section 3.2 and an 11th
pass that is the forward stage of span 1 alone (f0 and f1 of section 3.5,
written back), with the shifts of section 3.4.

The window unit then scales the 2,048 results with one shift r (section 4),
taken over all of them, and stores the conjugate: I8 = I >>> r and Q8 =
-(Q >>> r), where -(-128) is stored as 127. The bin of point position i is
C[i]. The code spectrum macros hold, in the word that the fused pass reads
in its cycle c, C[w_lo], C[w_lo + 1], C[w_lo + 1024] and C[w_lo + 1025] in
bits 15:0, 31:16, 47:32 and 63:48, with w_lo as in section 3.6 for d = 0, I
in the low byte of each. Cycles 0 to 255 read CS0 and cycles 256 to 511 read
CS1, at address c[7:0].

4 Window
========

The window keeps 128 consecutive output points starting at the configured
window start S (0 to 2047), point ``(S + j) mod 2048`` as bin j (0 to 127).
The shift r is the least of 0 to 4 for which every I and Q of the kept bins
lies in -128 * 2**r to 128 * 2**r - 1. The bin is stored as I8 = I >>> r and
Q8 = Q >>> r. The row exponent of the period is the FFT exponent plus r.

Row p of a block lives in matrix bank p mod 4 (CM0 to CM3) at addresses
32 (p / 4) to 32 (p / 4) + 31. Word j / 4 of the row holds bins j to j + 3 in
bits 15:0, 31:16, 47:32 and 63:48, I in the low byte of each.

5 Corner turn
=============

At the start of block b (0 onwards) the block exponent E_b is the largest row
exponent of its 32 periods. The slip of period p of the block is
``slip(p) = (A + 32768) >>> 16`` with ``A = ((32 b + p) * R) mod 2**32`` read
as a signed value, where R is the signed 32-bit slip rate (half-chip bins per
period, 16 fraction bits). The reader visits delay bin d = 0 to 127 and, for
each, periods p = 0 to 31. For period p it takes matrix bin j = d + slip(p):

- if j lies outside 0 to 127 both components are 0;
- otherwise each component x becomes ``x >>> min(E_b - e_p, 7)``, where e_p is
  the row exponent of period p;
- if bit p of the block's sign word is 1, both components are negated, and
  -(-128) gives 127.

6 Doppler FFT
=============

The 32 values of one delay bin, in period order, are transformed by a
32-point decimation-in-frequency FFT in five stages. Stage s (1 to 5) has span
h = 32 >> s and takes inputs of 7 + s bits to outputs of 8 + s bits. On points
(i, i + h) it computes a' = a + b and b' = sat(round_8((a - b) V^k)) with
k = (i mod h) << (s - 1), where V^k = (VC[k], -VS[k]) is the table below and
sat clamps each component to 8 + s bits. The outputs are 13-bit; output
position q (0 to 31) holds Doppler bin ``bitrev5(q)``.

.. table:: Doppler twiddles (round(256 cos), round(256 sin) of 2 pi k / 32)

   ==== ===== ====
   k    VC    VS
   ==== ===== ====
   0    256   0
   1    251   50
   2    237   98
   3    213   142
   4    181   181
   5    142   213
   6    98    237
   7    50    251
   8    0     256
   9    -50   251
   10   -98   237
   11   -142  213
   12   -181  181
   13   -213  142
   14   -237  98
   15   -251  50
   ==== ===== ====

7 Noncoherent grid
==================

The power of output (d, q) is P = I**2 + Q**2 (up to 26 bits). The grid
exponent G of a hypothesis is the block exponent of its first block. In block
b the power is shifted right by ``clamp(10 + 2 (G - E_b), 0, 31)`` bits and
added into cell (d, q), which saturates at 65535. The first block writes its
shifted power, saturated, in place of the sum. Cell (d, q) is in grid bank
d mod 4 (NG0 to NG3) at address 8 (d / 4) + q / 4, in bits 16 (q mod 4) + 15
to 16 (q mod 4). The grid sum of a block is the sum of all 4,096 cells after
its update.

8 Peaks
=======

After each block's update the eight largest cells are reported, in
descending order of value. Cells are taken in the order d = 0 to 127 and,
within each, q = 0 to 31. Of equal values the one taken first stays ahead.
Each peak reports its value, d and the Doppler bin ``bitrev5(q)``.

9 Cycle budget
==============

The table below gives the cycles of one period at 135.036 MHz with the
stream always valid, for two butterfly lanes.

.. table:: Period cycle budget

   ================================================ ======
   step                                             cycles
   ================================================ ======
   fill, 256 beats, limited by clk_smp              530
   21 passes of 512 cycles and 8 cycles of drain    10,920
   window maximum and write passes                  87
   phase changes                                    20
   total, limit 12,500                              11,557
   ================================================ ======

A block adds 4,096 cycles of corner-turn reads, 45 of Doppler pipeline and
about 20 of grid and peak tail, 4,161 against the limit of 4,500.
