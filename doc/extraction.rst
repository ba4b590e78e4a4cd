Numbers of extraction
=====================

Extraction finds P endmembers by vertex component analysis and leaves behind
everything unmixing needs: the pseudo-inverse rows in the lane banks with
their row shifts, and the inverse Gram matrix W in the Gram memory. All of
the arithmetic runs in the orthogonalization unit (``emu_ortho``) on one
32x32 signed multiplier with a 64-bit accumulator, a rounding shifter and a
Newton-Raphson reciprocal square root. There is no divider. Every rule below
is integer arithmetic, and the model in ``model/extract.py`` follows it bit
for bit, so the unit's memories can be compared word by word against it.

For endmember k the unit draws a direction from the LFSR and makes it
orthogonal to q_0 to q_(k-1) (command DIR). The training subset streams
through, and lanes 0 and 1 project every pixel onto the direction. The
extreme tracker keeps the pixel with the largest projection, which the unit
then takes as endmember k and adds to the QR factors (command QR). After P
passes the command FINAL inverts R and forms the pseudo-inverse rows and W.
The command interface and the memory layouts are in the engine
specification (sections Unit handshakes and Memory layouts).

Notation
--------

All values are two's complement integers. Every sum of products is formed
exactly in the 64-bit accumulator, and the bounds in the table of ranges
below show that none can overflow.

=================  =========================================================
operation          meaning
=================  =========================================================
rs(x, n)           ``(x + 2^(n-1)) >> n`` for n > 0, x for n = 0; the shift
                   is arithmetic, so halves round towards plus infinity
x >> n             arithmetic shift, rounding towards minus infinity
satN(x)            x clamped to [-2^(N-1), 2^(N-1) - 1]
msb(x)             position of the leading one of x >= 0, and 0 for x = 0
mag(x)             x for x >= 0, and -x - 1 (the bitwise complement) for
                   x < 0
=================  =========================================================

mag() is used wherever a block of signed values is scaled to a target width.
A value x fits in msb(mag(x)) + 2 signed bits, so x = -2^15 counts as a
16-bit value and not as a 17-bit one, and in hardware mag() is just an XOR
with the sign bit.

Directions
----------

The direction source is the LFSR of the extreme tracker. Entry n of a run is
the low 16 bits of the state after 16n steps, read as a signed value, so
entry 0 is the low half of the seed. The unit reads ``lfsr_value`` and then
pulses ``lfsr_step``. Direction k uses entries 128k to 128k + 127, entry
128k + i for band i, because the state runs on from one endmember to the
next and is reloaded only at start.

DIR scales the 16-bit entries d_i into Q1.31 with a factor of 1/16, so
v_i = d_i * 2^12. The factor keeps the norm of the direction below
2^30.5 (1.41 in Q1.31), which keeps every dot product with a basis vector
inside 64 bits. One sweep of modified Gram-Schmidt follows, for j = 0 to
k-1 in order::

    c_j = sat32(rs(sum_i q_ji * v_i, 31))
    v_i = sat32(rs(v_i * 2^31 - c_j * q_ji, 31))      for every i

The 128 results stay in the scratch area of the Gram memory (words 272 to
399, entry i at 272 + i). They are then scaled so that the largest lands
just below the 16-bit limit::

    a   = max(0, msb(max_i mag(v_i)) - 14)
    b_i = sat16(rs(v_i, a))

Entry b_i goes to bank 0 word i/2 for even i and to bank 1 word (i-1)/2 for
odd i. A direction of all zeros gives a = 0 and zero banks, so no pixel can
become a candidate and the pass ends in the rank error.

Extreme tracking
----------------

Lanes 0 and 1 multiply the bands of every training beat by the 16-bit
direction entries and accumulate in 40 bits. For a pixel x the tracker sees
the raw 41-bit sum ``y = sum_m b_2m x_2m + sum_m b_(2m+1) x_(2m+1)`` and
compares its absolute value ``|y|``, not the ``mag(y)`` of Notation. The best
value starts at 0 for every pass. A pixel becomes the candidate only when its
``|y|`` is strictly greater than the best so far, so among equal values the
first pixel wins, a sum and its negation tie, and a pass in which every sum is
0 has no candidate. ``|y|`` is at most 2^37, which is far from the 41-bit
limit even for full-scale pixels and a full-scale direction.

QR
--

QR copies the candidate pixel into the endmember memory and extends the
factors by one column. The pixel bands e_i are 16-bit sample values, and the
residual starts as v_i = e_i * 2^12, which is the pixel read as Q1.15 and
scaled by 1/16 into Q1.31, as a direction is. In R one sample LSB is then
2^12. A full-scale pixel has a norm of at most 2^18.5 samples, so every
entry of R fits in 32 bits.

Two sweeps of modified Gram-Schmidt make the column. We need the second
sweep because the first leaves rounding errors of about half an LSB in every
entry while v is still large, and once v has shrunk to its residual those
errors turn into a loss of orthogonality of order 2^-17 between q_k and the
earlier vectors. That is enough to cost a row of the pseudo-inverse several
16-bit LSBs on a matrix with a condition number of a few hundred. The
residual is therefore scaled up between the sweeps, and the second sweep
removes what the first left behind at the finer scale.

1. First sweep, as in DIR. Each c_j is written to R at word
   136 + k(k+1)/2 + j.
2. Scale. ``s = max(0, 25 - msb(max_i mag(v_i)))`` and
   ``v_i = sat32(v_i * 2^s)``. A residual that has shrunk is brought up to
   entries just below 2^26, and one that has not is left as it is.
3. Second sweep, as in DIR, with the scaled v. Each coefficient c_j is added
   into R as ``r_jk = sat32(rs(r_jk * 2^s + c_j, s))``.
4. The scaled residual is written to the scratch area.
5. Norm. ``S = sum_i v_i^2``. If ``S < 2^(34 + 2s)`` the command ends with
   ``rank_err``, and neither q_k nor r_kk is written.
6. Reciprocal square root of S, which gives y, h and the mantissa m
   (below).
7. ``q_ki = sat32(rs(v_i * y, h))`` for every i, written to the basis
   memory, and ``r_kk = sat32(rs(m * y, 60 - h + s))`` to R.

The rank test of step 5 is exactly r_kk < 32 sample LSBs, in unscaled
terms S < 2^34. A pixel found twice leaves a residual of rounding noise,
several orders below that limit. The limit is set by the 16-bit rows: a
row of the pseudo-inverse has entries up to about 1/r_kk per sample, and a
row shift of 0 holds 2^15 / 2^20 = 1/32 at most. A residual below 32 samples
(about 3 LSBs per band) is also at the noise level of a real imager, where
the new endmember is not distinct from the span of the others.

Reciprocal square root
----------------------

The unit computes 1/sqrt(S) for 2^30 <= S < 2^63 by Newton-Raphson. It is
used once in every QR and once for every diagonal entry in FINAL.

1. Normalization. ``t = msb(S)``, ``e = t - 29`` if t is even and
   ``e = t - 30`` if t is odd, so e is odd and at least 1.
   ``m = sat32(rs(S, e))`` is the mantissa in Q3.29, in [1, 4), and
   ``h = (29 + e) / 2``. Then S is m * 2^(2h - 29) to within the rounding
   of m.
2. Seed. Bits 30:26 of m (8 to 31) index a table of 24 eight-bit entries,
   ``T[i] = floor(256 / sqrt((i + 0.5) / 8) + 0.5)``, and the first estimate
   is ``y = T[i] * 2^23`` in Q1.31. The table runs from T[8] = 248 to
   T[31] = 129.
3. Three iterations of ``y = y (3 - m y^2) / 2``, each as three products::

       u = sat32(rs(y * y, 31))                          y^2, Q1.31
       w = sat32(rs(3 * 2^29 * 2^31 - m * u, 31))        3 - m y^2, Q3.29
       y = sat32(rs(y * w, 30))                          Q1.31

The result y approximates 2^(31+h) / sqrt(S), so ``v_i * y >> h`` is
v_i / sqrt(S) in Q1.31 and ``m * y >> (60 - h)`` is sqrt(S). The seed is
good to 5 bits, and the iterations give 9, 18 and then 29 bits. Over every
exponent the worst relative error of y is 2^-29.5. With two iterations it
would be 2^-18.3, which is not enough for the basis.

FINAL
-----

FINAL works on the R column of the Gram memory in place. Let rho_k be the
diagonal entry r_kk, in units of 2^-12 samples.

Inverse diagonal
~~~~~~~~~~~~~~~~

``G = msb(min_k rho_k) + 25`` sets a common scale for X = R^-1 * 2^G. With
rho_k >= 2^17 G is at least 42. For every k,
``(y, h) = rsqrt(rho_k^2)`` and ``X_kk = sat29(rs(y, 31 + h - G))``. The
largest diagonal entry of X is then in (2^24, 2^25], which leaves a factor
of 8 for the off-diagonal entries below the 29-bit limit.

Back substitution
~~~~~~~~~~~~~~~~~

Columns are taken from k = P-1 down to 1, and within a column rows from
j = k-1 down to 0. Off the diagonal, the columns up to k still hold R, and
column k below row j has already turned into X, so the work can be done in
place::

    sigma = sum_(m = j+1 .. k) r_jm * X_mk             64-bit
    n     = max(0, msb(mag(sigma)) - 29)
    X_jk  = sat29(rs(-(X_jj * rs(sigma, n)), G - n))

The normalization by n keeps 30 significant bits of sigma for the second
product whatever its size. ``rank_err`` is raised at the end of FINAL if any
X_jk saturates, which only happens for a matrix whose inverse grows more
than eightfold beyond its largest diagonal entry.

Pseudo-inverse rows
~~~~~~~~~~~~~~~~~~~

Row r of the pseudo-inverse is R^-1 Q^T. For each band b the unit forms::

    Y_b = sum_(k = r .. P-1) X_rk * q_kb                64-bit

Y_b is E+_rb * 2^(G + 19), with E+ per sample LSB. The lanes compute
``a_r = sat24(rs(sum_b w_b x_b, rs_r))`` in Q4.20, so the 16-bit entry must
be w_b = E+_rb * 2^(20 + rs_r). The row is computed twice. The first time
only ``L = msb(max_b mag(Y_b))`` is kept, and the shift is::

    rs_r = max(0, G + 13 - L)
    w_b  = sat16(rs(Y_b, G - 1 - rs_r))

This puts the largest entry of the row in [2^14, 2^15) unless the shift is
held at 0. The second time the 128 entries are written to bank r mod LANES at
word 128 * (r / LANES) + b, and rs_r to Gram word 400 + r. A shift below 0
would be needed only for entries of 1/32 per sample or more. It is then set
to 0, the entries saturate, and ``rank_err`` is raised at the end of FINAL.
The shift never
exceeds 18. A row of E+ has a norm of at least 1/||E||, and ||E|| is at most
2^15 sqrt(16 * 128) for 16-bit pixels, so the largest entry of a row is at
least 2^-24 per sample and reaches [2^14, 2^15) with rs_r = 18 at most.

Computing each row twice costs 128 (P - r) products more than keeping it in
the scratch area as a 32-bit row buffer, but a 32-bit copy of Y loses the low
bits of the rows with small entries, which are exactly the rows whose shift
is large.

Inverse Gram matrix
~~~~~~~~~~~~~~~~~~~

W = R^-1 R^-T is the product of the rows of X, whose entries all share the
scale 2^G. Its largest entry is on the diagonal, because every entry is an
inner product of two integer rows. The unit therefore forms the diagonal
first::

    D_i = sum_(k = i .. P-1) X_ik^2
    w   = msb(max_i D_i) - 26

and then every entry of the upper triangle, i <= j < P::

    W_ij = (sum_(k = j .. P-1) X_ik * X_jk) >> w

written to word j(j+1)/2 + i. The shift rounds down so that the largest
entry stays inside [2^26, 2^27). The diagonal entry of X that belongs to the
smallest r_kk is above 2^24, so D_i reaches 2^48 and w is at least 22. W is
then (E^T E)^-1 * 2^(2G - 24 - w) with E in sample LSBs, and the exponent is
not stored because sum-to-one and the downdates do not depend on it. Words of W, R and the row shifts that belong
to indices P and above are not written, and neither are the bank rows P and
above. With P = 1 bank 1 therefore still holds the last direction.

rank_err after FINAL
~~~~~~~~~~~~~~~~~~~~

FINAL always runs to the end, so its results are defined even when it
fails. ``rank_err`` with its ``done`` means that an entry of R^-1 saturated
or that a row needed a negative shift. Control must treat it like the rank
error of a QR, because the model is not valid.

Ranges
------

The bounds below hold for any 16-bit pixels, full-scale ones included, and
they are what keeps every sum inside the 64-bit accumulator.

====================  =======================  ==============================
quantity              bound                    reason
====================  =======================  ==============================
direction v (DIR)     norm < 2^30.5            128 entries below 2^27
endmember v (QR)      norm < 2^30.5            norm of a pixel < 2^18.5
scaled residual v     norm < 2^30.5            never above the unscaled
                                               bound
q_j . v               < 2^61.5                 Cauchy-Schwarz, norm q ~ 1
r_jk, r_kk            < 2^30.5                 at most the pixel norm
S in QR               < 2^61                   scaled residual norm squared
X entries             <= 2^28                  sat29
sigma in FINAL        < 2^62.4                 15 terms of 2^30.5 * 2^28
Y_b                   < 2^61                   norm of a row of X < 2^30
W before the shift    < 2^60                   16 terms of 2^56
lane sum (training)   <= 2^37                  64 products of 2^30, twice
====================  =======================  ==============================

Accuracy
--------

The figures below compare the unit's results with double precision on the
same selected endmembers (``numpy.linalg.pinv`` and the inverse of E^T E).
The scenes are synthetic mixtures of smooth spectra between 400 and 6,000
with two LSBs of noise and one pure pixel per endmember, 400 pixels each.
The row error is the largest difference of a 16-bit entry from the exact
row at the same shift, in LSBs of the entry, so 0.5 is pure rounding. The W
error is the largest difference from the exact inverse Gram matrix, scaled
alike, relative to its largest entry. The abundance error is the largest error of the unconstrained abundance over
the scene, in Q1.15 LSBs. The last column shows the same figure for the
exact pseudo-inverse rounded to the same 16-bit rows, which is the limit of
the row format itself. The figures come from ``python3 -m model.accuracy``.

==  =====  =========  =========  =========  ===============  ============
P   scene  condition  row error  W error    abundance error  16-bit limit
==  =====  =========  =========  =========  ===============  ============
1   1      1          0.50       3.3e-08    0.1              0.1
4   104    43         0.50       6.4e-07    1.3              1.3
8   108    218        0.53       5.9e-07    18.6             10.2
8   208    78         0.51       3.7e-07    4.1              4.1
11  311    292        0.54       1.0e-06    12.2             13.6
16  116    635        0.64       1.6e-06    34.9             44.9
16  118    794        0.71       3.4e-06    45.0             31.6
==  =====  =========  =========  =========  ===============  ============

Of the row error, 0.5 LSB is the final rounding, so on these scenes the
computation adds at most 0.21 LSB to the error of the 16-bit format. On other
simulated scenes with spectra in the same range the row error reached
0.99 LSB up to condition 710. On dim scenes, with spectra between 50 and
1,500, it reached 1.18 LSB below condition 300, and 1.81 LSB in one run. The
error of the 16-bit format grows with the condition number of the endmember
matrix, because abundances are differences of large projections, and it
dominates the abundance error of badly conditioned scenes. W is good to
about 2^-18 relative to its largest entry.

The unit
--------

Every step above is a sum of products followed by one rounding shift, so the
unit is built around one multiply-accumulate pipeline. The sequencer issues
one operation a cycle together with the SRAM reads that feed it. Operands are
taken two cycles later from the read registers or from the unit's own
registers (C, Y, M and T), and the result of the last operation of a sum is
written ten cycles after issue.

=====  ==============================================================
stage  work
=====  ==============================================================
0      issue, SRAM read addresses
2      read data arrive, operand and preload selection
3      16x8 partial products
4      two 48-bit sums, one for each half of the first operand
5      64-bit product, inverted for a subtraction
6      64-bit accumulate, or start a new sum from 0 or from a preload
7      shift by n - 1, leading-one position of the sum
8      round, saturate to 16, 29 or 32 bits
9      result to a register, or to the write stage
10     SRAM write
=====  ==============================================================

A pass that needs a result of the one before waits until the pipeline is
empty, and the shifts of the next pass are set from the tracked leading-one
positions at that point. The Gram memory has a single port, so an operation
that reads it is held back in any cycle in which a result is written to it.
A pass that reads and writes the scratch area therefore runs at one entry
every two cycles. The pipeline clock is gated off while the unit is idle.

The cycle counts below are from command to ``done``, measured by the unit
bench (``tests/ortho/run.sh``) on the cases that it names.

====  =================  ===================  ==============  =========
P     DIR, all k         QR, all k            FINAL           total
====  =================  ===================  ==============  =========
1     282                803                  466             1,551
8     13,428             28,852               12,104          54,384
16    52,392             108,968              45,168          206,528
====  =================  ===================  ==============  =========

The longest single commands at P = 16 are DIR of endmember 15 (6,267 cycles)
and QR of endmember 15 (12,818 cycles). The counts do not depend on the
data, except that a command ends early on a rank error. Training passes come
on top, at 64 cycles a pixel.

A synthesis of the unit alone with Yosys and the slow-corner Liberty of the
kit (``tests/ortho/cells.sh``, ``synth -flatten -booth`` and then ``abc``)
gives 11,737 cells, 1,673 of them flip-flops, and 189,700 um2 without the
SRAMs. The multiplier takes about 6,000 of the cells, the rounding shifter
about 950 and the sequencer about 1,700. With the flow's timing-driven
mapping (Kogge-Stone adders and the speed script of ABC at 8.47 ns) the count
is 17,149 cells. Both counts are well above the 4,500 cells that the plan
estimated for this unit.

The same script times the timing-driven netlist with OpenSTA at the slow
corner, with ideal wires and clocks and 0.25 ns of uncertainty. The worst
slack is -0.18 ns, on the accumulator. That path starts at the select of the
accumulator's base, a net of 64 loads that nothing buffers before placement,
and its clock-to-output alone takes 2.7 ns of the 8.1 ns. The 16x8
partial products come next at 0.13 ns, from an operand bit whose unbuffered
fanout costs 2.1 ns in the same way, and every other stage has more than
0.5 ns to spare. Repeated runs of ABC move these figures by a few tenths of a
nanosecond either way. The unit is expected to close once the flow buffers
these nets, but only placed and routed timing can show it.
