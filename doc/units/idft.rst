IDFT
----

``idft`` undoes the transform precoding of one allocation's data symbol. For
M = 240 or 120 points it computes

   x(k) = (1 / sqrt(M)) * sum over n of X(n) * exp(+j 2 pi n k / M)

in fixed point, taking the points X(n) in natural order and sending x(k) in
natural order. M is 240 when ``ctx_m240`` of the point's bank is set and 120
otherwise. In allocation mode 2 a symbol brings allocation 0's 120 points and
then allocation 1's, which the unit treats as two symbols in a row.

The transform is a pipeline of delay-feedback stages that advances by one
point per step. M is split as P x 15 (P = 16 or 8) by the prime-factor map,
the P-point part uses radix-2 stages and the 15-point part one radix-3 and
one radix-5 stage. The outputs leave the pipeline in a scrambled order and
are put back into natural order through the reorder macro. The unit has no
back-pressure and keeps up with one point every two cycles for as long as
the input lasts.

Ports
~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - description
   * - ``in_valid``, ``in_i``, ``in_q``
     - 1, 16, 16
     - in
     - one frequency-domain point, at most one every two cycles
   * - ``in_sym``, ``in_alloc``, ``in_index``, ``in_last``, ``in_bank``
     - 4, 1, 8, 1, 1
     - in
     - tags of the point; ``in_index`` runs from 0 to M-1 and ``in_last``
       marks M-1
   * - ``ctx0``, ``ctx1``
     - 122, 122
     - in
     - contexts; the point uses ``ctx_m240`` of its bank
   * - ``out_valid``, ``out_i``, ``out_q``
     - 1, 16, 16
     - out
     - one time-domain point, at most one every two cycles
   * - ``out_sym``, ``out_alloc``, ``out_index``, ``out_last``, ``out_bank``
     - 4, 1, 8, 1, 1
     - out
     - tags of the point's symbol, ``out_index`` = k
   * - ``clk_en``
     - 1
     - out
     - clock enable of the unit
   * - ``scan_en``
     - 1
     - in
     - opens the unit's step clock gate in test

Decomposition
~~~~~~~~~~~~~

The input index n is mapped to a = n mod P and b = n mod 15, and the output
index is k = (15 k_a + P k_b) mod M. With these maps the transform becomes a
P-point transform over a and a 15-point transform over b with no twiddle
factor between them.

The pipeline sees the points of one b, which are n = b + 15 j for
j = 0 to P-1, in the order of j. Their a is (b - j) mod P, so the P-point
part is computed as a forward transform over j and each of its outputs is
then rotated by exp(+j 2 pi b k_a / P). That rotation is a multiple of 22.5
degrees. The 15-point part uses the same kind of map again: b3 = b mod 3,
b5 = b mod 5 and k_b = (5 k3 + 3 k5) mod 15.

The 16-point transform is split 4 x 4 and the 8-point transform 2 x 4. Both
end in the same 4-point pair of radix-2 stages, so the 8-point transform is
the 16-point pipeline without its first stage. Inside each 4-point transform
the twiddle is -j, which only swaps and negates parts. Between the two
factors a rotation by exp(-j 2 pi e / 16) is applied. With q the 60-point
block of the stream (0 to 3, or 0 and 1) and j_l the 15-point run within it,
e = j_l rev2(q) for 240 points and e = 2 j_l q for 120 points, where rev2
reverses two bits.

Pipeline and storage
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - stage
     - module
     - delay, elements or latency
     - width (bits per part)
     - stored bits
   * - A, radix 2, 240 points only
     - ``idft_radix2``
     - 120
     - 17
     - 4,080
   * - B, radix 2, -j on odd groups for 240 points
     - ``idft_radix2``
     - 60
     - 18
     - 2,160
   * - rotation inside the P-point part
     - ``idft_rotate``
     - 2 steps
     - 19
     - none
   * - C, radix 2
     - ``idft_radix2``
     - 30
     - 20
     - 1,200
   * - D, radix 2, -j on odd groups
     - ``idft_radix2``
     - 15
     - 21
     - 630
   * - rotation with the gain, before the 15-point part
     - ``idft_rotate``
     - 2 steps
     - 19
     - none
   * - radix 3
     - ``idft_radix3``
     - 15
     - 22
     - 660
   * - radix 5
     - ``idft_radix5``
     - 5
     - 22
     - 220
   * - total
     -
     -
     -
     - 8,950

A radix-2 stage with delay D keeps the first half of each group of 2D points
in its line. With the second half it sends the sums at once and puts the
differences into the line, where they wait for the next group. The radix-3
stage keeps a whole block of 15 inputs and reads each position's three
inputs two steps before they reach the end of its chain, so its arithmetic
has two register stages. Its second and third results replace inputs in the
chain and leave from its end five and ten steps later. The radix-5 stage
reads a block of five when it is complete, forms the products in two
register stages, holds them, and sends one output per step from them. The
held stage has a clock gate of its own that ticks once per block.

Every stage moves on a step. A step comes with a point, or, after the last
point of a symbol, without one while any stage still holds a point. Steps
are never in adjacent cycles. Because steps without a point only come
between symbols, every stage sees each symbol as one unbroken run, and a
symbol drains without waiting for the next one. A point that arrives waits
at most one cycle for its step.

The registers of the stages take the step clock, which the unit's own clock
gate makes from ``step`` (a register) and opens during reset. Only the
rotations' coefficients and first products, which also change in the cycle
after a step, use the unit clock.

Each radix-2 line is a circular buffer. A pointer, reset to 0, moves on
every step and wraps at the line's length. In each step the element at the
pointer is read as the line's oldest and the new element is written in its
place, so each element holds its value for a whole round of the pointer and
only one element a step is written. Synthesis gives each element a clock
gate of its own, which cuts the lines' clock and data power to about one
part in the line's length. The radix-3 and radix-5 chains read taps along
their length and write results back into them, so they stay shift
registers. The QN-only flops of the kit would need an inverter on each of
their elements, so every second element holds the complement of its value
(the even ones), which saves inverters at the taps.

Stage A is bypassed for 120 points and must be empty when such a symbol
starts. It empties 120 steps (240 cycles) after the last point of a
240-point symbol. A subframe's two DMRS symbols keep the IDFT idle for at
least 480 cycles, so a change of size between subframes always meets this.

Arithmetic
~~~~~~~~~~

All arithmetic is two's complement. Rounding is "add half and shift right"
as in the numeric conventions. The widths above hold the largest values that
16-bit inputs can give, so no stage wraps.

- Stages A to D add and subtract without scaling. The -j of stage B (odd
  groups of a 240-point symbol) and stage D (odd groups) applies to the
  second half of the group.
- A rotation of a + jb by the coefficient c + js gives
  re = round((a c - b s) / 2^S) and im = round((a s + b c) / 2^S). Two
  multipliers form a c and b s in the cycle after a step and a s and b c up
  to the next step. The coefficients come from the quarter tables below by
  symmetry. They are loaded at the step at which the point arrives, so the
  boundary rotation takes the point's size from the stage before it.
- For position m = 0 to 4 of a 15-point block, the radix-3 stage takes the
  inputs e_i at m + 5i, forms (x0, x1, x2) = (e_s, e_(s+2), e_(s+1)) with
  s = m mod 3 and indices mod 3, t = x1 + x2 and d = x1 - x2, and sends
  y0 = 2 (x0 + t), y1 = (2 x0 - t) + j u and y2 = (2 x0 - t) - j u with
  u = round(d * 14189 / 2^13).
- The radix-5 stage computes s = x1 + x2 + x3 + x4 and sends
  y0 = 4 (x0 + s). With r = 4 x0 - s and the products
  m2 = round((x1 + x4 - x2 - x3) * 9159 / 2^12),
  m3 = round((x1 - x4 + x2 - x3) * 9630 / 2^12),
  m4 = round((x1 - x4) * 5952 / 2^12) and
  m5 = round((x2 - x3) * 25212 / 2^12), it sends
  y1, y4 = r + m2 +- j (m3 + m4) and y2, y3 = r - m2 +- j (m3 - m5), in the
  order y0 to y4.
- The output is round(y / 2^5), saturated to 16 bits.

.. list-table::
   :header-rows: 1

   * - table
     - S
     - entries r = 0 to 3 (cosine of r x 22.5 degrees)
   * - rotation inside the P-point part
     - 14
     - 16384, 15137, 11585, 6270
   * - boundary rotation, 240 points (gain 4 / sqrt(240))
     - 16
     - 16921, 15633, 11965, 6476
   * - boundary rotation, 120 points (gain 4 / sqrt(120))
     - 16
     - 23930, 22109, 16921, 9158

The boundary gain 4 / sqrt(M) gives the 1/sqrt(M) scaling together with the
factor 32 of the last shift, which is made of the two fraction bits after
the boundary rotation, the factor 2 of the radix-3 stage and the factor 4 of
the radix-5 stage.

Against an exact transform of random QPSK, 16QAM and Gaussian symbols of
unit power, the model's outputs differ by 0.43 LSB rms per part at both
sizes. Rounding the exact result alone gives 0.29 LSB, so the pipeline adds
about 0.32 LSB rms. In these runs no output differed from the rounded exact
value by more than 2 LSB. The coefficient rounding adds error in proportion
to the amplitude, so full-scale inputs see more, up to 8 LSB on one output
when every input is aligned with another output's kernel. The vector
generator holds the model to the exact transform, saturated to 16 bits,
within 2 LSB plus 1/4,096 of the symbol's largest exact part on every part,
and within 0.5 LSB plus 1/8,192 of the exact parts' rms in rms.

Reorder
~~~~~~~

The pipeline produces the outputs of a symbol at positions t = 0 to M-1 in
the order t = 15 B + 5 k3 + k5. B is the 15-point block, and its k_a is the
bit reversal of B for 240 points. For 120 points B = 4 c0 + r with
k_a = c0 + 2 rev2(r). Output k is therefore found at

- k_a = -k mod P, k_b = k mod 15 for 240 points and 2k mod 15 for 120,
- k3 = -k_b mod 3, k5 = 2 k_b mod 5,
- B = rev4(k_a) for 240 points and 4 (k_a mod 2) + rev2(k_a div 2) for 120.

Two points of consecutive t make one word of the reorder macro, point 2i in
bits 31:0 (I in 15:0, Q in 31:16) and point 2i+1 in bits 63:32. The word of
positions 2i and 2i+1 is at address 128 h + i, where the half h alternates
between symbols, so the macro holds two symbols of up to 240 points.

.. list-table::
   :header-rows: 1

   * - access
     - rate at one point every two cycles
     - when
   * - write of a pair
     - 0.25 a cycle
     - the first cycle without a read after the pair is complete
   * - read of one word for each output point
     - 0.5 a cycle
     - every second cycle while a symbol is read

Reading of a symbol starts in the cycle after its last pair is written and
takes 2M cycles, in the order k = 0 to M-1. The next symbol takes at least
2M cycles to produce, so its reading never waits, and the symbol after it
writes its first pair into the same half at least four cycles after that
half's last read.

Latency and clock enable
~~~~~~~~~~~~~~~~~~~~~~~~

At one point every two cycles the first output of a symbol leaves 998 cycles
after its first input for 240 points and 518 cycles for 120 points, about
two symbol periods. The last output follows 2M - 2 cycles later. A symbol's
tail is pushed out by the points of the next symbol, or by steps without a
point while no next symbol has started, so gaps inside the next symbol
delay it by their length.

``clk_en`` is high while a point arrives or waits, in a step cycle and the
cycle after it, while any stage holds a point, and while the reorder has a
pair to write, a symbol to read or a read in flight.

Cells and flops
~~~~~~~~~~~~~~~

A synthesis of the unit alone for the 930 ps clock at the slow corner gave
the figures below. They are estimates before layout. The synthesized netlist
passed the unit testbench with the kit's cell models, without timing.

.. list-table::
   :header-rows: 1

   * - part
     - cells
     - of them flops
   * - stage A
     - 4,404
     - 4,132
   * - stage B
     - 2,593
     - 2,213
   * - stage C
     - 1,589
     - 1,254
   * - stage D
     - 1,131
     - 685
   * - rotation inside the P-point part
     - 2,046
     - 243
   * - boundary rotation
     - 2,439
     - 251
   * - radix 3
     - 3,017
     - 1,018
   * - radix 5
     - 5,031
     - 893
   * - reorder and control
     - 1,236
     - 286
   * - total
     - 23,487
     - 10,975

The stored bits of the pipeline (8,950) come close to one flop each. The
logic takes about 12,500 cells. Against an aim of 12,000 to 16,000 cells for
the unit, which left 4,000 to 8,000 for the logic, the unit is about 7,500
cells over. The radix-5 stage is the largest part, with eight constant
products for a transform that it needs once every five steps. About 1,700
flops, most of them outside the delay lines, drive an inverter, because the
kit's flops have only an inverted output. The two rotations use two general
multipliers each, the fewest for one complex product per step.

Unit testbench
~~~~~~~~~~~~~~

The unit testbench runs two copies of the unit, one behind a clock gate
driven by ``clk_en`` and one on the free clock, and compares every output of
the gated copy with the model's vectors and with the free copy. The vectors
cover random QPSK, 16QAM and Gaussian symbols, tones, full-scale corners
(all maximum, all minimum, alternating, every input aligned with one output
and random extremes), both sizes, mode 2, subframes of 12 symbols at exactly
one point every two cycles, subframes with random gaps, a change from 240 to
120 points after the shortest DMRS gap, and a reset in mid-traffic followed
by a point in the first cycle after it. The bench also fails on outputs in
adjacent cycles, on a latency above 4M + 64 cycles from a symbol's last
input to its last output at full rate, and on a clock enable left high when
the unit is idle.
