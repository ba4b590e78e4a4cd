Unmixing
========

Unmixing turns each pixel into P fully constrained abundances. The lanes
project the pixel onto the P pseudo-inverse rows and hand the unconstrained
vector a to the active-set unit (``emu_aset``). The unit applies the
sum-to-one constraint and, while an active abundance is negative, removes the
most negative one by a rank-one downdate of the inverse Gram matrix W, then
applies sum-to-one again over the entries still active. The survivors leave
in Q1.15 on ``m_axis_``, with words that sum to 32768 apart from the cases
that `Output`_ gives.

Everything below is integer arithmetic, and the reference model
``model/unmix.py`` follows it bit for bit. ``roundshift(x, k)`` is
``(x + 2^(k-1)) >> k`` for k > 0 and x for k = 0, with an arithmetic shift,
and ``sat(x, n)`` clamps x to the signed n-bit range.

Formats
-------

The unit never learns the scale of W, so s, t and the reciprocals carry
their own exponents. Vectors are fixed point. Scalars that multiply a vector
are 16-bit mantissas with an exponent, and every product is brought back to
the vector's format by one shift that the sequencer computes.

=============  ========  ==================================================
quantity       bits      format
=============  ========  ==================================================
a_i            24        Q4.20, from the lanes and kept so to the packer
W_ij           16        W32 / 2^12, the same units as the Gram memory word
                         without its scale
s_i            24        sum of row i of W, in units of 2^-4 of a W LSB
c_i            16        pivot column, W_ip
v_j            16        c_j / c_p, mantissa with an exponent shared by the
                         column
mantissa m     16        signed, normalized so that 2^14 <= abs(m) <= 2^15
                         (see norm16 below)
reciprocal r   15        unsigned, 2^14 < r < 2^15
=============  ========  ==================================================

``norm16(x)`` splits a signed value into a mantissa and an exponent with
x ~ m 2^(n-15). Here n is the number of bits that x needs besides its sign
(the bit length of x for x >= 0 and of ~x for x < 0), m = roundshift(x, n-15)
when n > 15 and m = x 2^(15-n) otherwise. When rounding gives m = 2^15, m
becomes 2^14 and n grows by one. Zero gives m = 0, n = 0.

Every vector operation is one multiply-accumulate of a 16-bit data operand d
and a 16-bit coefficient k into a base value b,

    ``mac(b, d, k, S) = sat((2b - ((2 d k) >> S)) >> 1, bits)``,

which equals ``b - roundshift(d k, S)`` and needs a single subtraction after
the shifter. The result saturates to the width of the destination (24 bits
for a and s, 16 for W and v). Shift counts are clamped to 0 to 63, so a
count below zero is taken as zero. Sum-to-one never issues such a count
(see `Sum-to-one`_), but the update of a in a step can need one on an
ill-conditioned model (see `Error budget`_).

Loading the model
-----------------

A load reads the upper triangle of W from the Gram memory, P(P+1)/2 signed
32-bit words with entry (i, j), i <= j, at j(j+1)/2 + i, and the row shifts
at 400 + r, which it forwards to the lanes on ``shift_*``. The
orthogonalization unit, or a host that loads a model, scales W so that its
largest entry lies in [2^26, 2^27).

=====================  ===================================================
value                  computed as
=====================  ===================================================
W_ij                   sat(roundshift(W32_ij, 12), 16)
s_i                    sat(roundshift(sum over j < P of W32_ij, 8), 24),
                       from the full 32-bit words
t                      recip(sum over i of s_i)
=====================  ===================================================

The 16-bit W needs four bits below its 16 for s, because s = W 1 is often
much smaller than the entries of W, and summing the narrowed W instead
would put errors of several LSB into every abundance. The start load
therefore reads the Gram memory a second time, row by row, and sums each row
exactly in 36 bits. The rows' s_i are shifted into the master copy, which is
then filled with zeros up to 16 entries, and the sum of the s_i gives t. The
master copies of s and t are kept until the next start.

After a pixel that took a step, W is read again (P(P+1)/2 words only) and
the working s and t are restored from the masters in one cycle.

Reciprocal
----------

The unit has its own Newton-Raphson reciprocal with a 16x16 multiplier.
``recip(x)`` for x > 0 returns r and n with 1/x ~ r 2^-(14+n):

1. (m, n) = norm16(x), so 2^14 <= m < 2^15.
2. The seed is y = T[m >> 7 & 127], where
   T[k] = round(2^29 / (2^14 + 128k + 64)).
3. One iteration: e = roundshift(2^29 - m y, 9), then
   y = y + roundshift(y e, 20).
4. r = min(max(y, 0), 2^15 - 1).

The seed is good to about 2^-8, so one iteration lands within two units of
the last place of the 15-bit result (largest relative error 2^-14.1 over
all x below 2^28). A value x <= 0 gives r = 0, n = 0, which turns every
product that uses it into zero. Both operands, c_p and 1^T s, are positive
in exact arithmetic for a positive definite W, but the rounding of the
downdated W and s can bring either to zero or below on an ill-conditioned
model. A step with c_p <= 0 then changes only the pivot's entries, and a
t of zero sends sum-to-one to its Euclidean form.

Sum-to-one
----------

Sum-to-one normally corrects a along s, ``a <- a - s (1^T a - 1) t``, over
all P entries. Removed entries have a_i = s_i = 0 and stay zero, so the
sums need no mask.

==========================  ==============================================
step                        computed as
==========================  ==============================================
mu                          sum over i < P of a_i, minus 2^20
(mu_m, mu_n)                norm16(mu)
(l_m, l_n)                  norm16(mu_m t_m), where (t_m, t_n) is t
block b                     max(0, n_s - 15), n_s the largest bit count of
                            the s_i
shift S                     t_n + 44 - b - l_n - mu_n
a_i                         mac(a_i, s_i >> b, l_m, S), 24 bits
==========================  ==============================================

The block shift takes the top 16 bits of s (floor) for the product, so the
sum-to-one needs one 16x16 pass. The floor, the 15-bit t and the 16-bit
mantissas of mu and lambda leave part of the correction undone, and the
part grows with 1^T a - 1. On host models at P = 2 to 6, bright pixels
came out of their last sum-to-one with the rounded words up to 27 LSB off
the sum, so the packer fills the sum (see `Output`_).

On an ill-conditioned model the downdated W and s lose their low bits with
every step, and 1^T s over the active entries can fall far below the
largest s_i, or to zero and below, although its exact value is positive.
The reciprocal then gives t = 0 and the correction is lost, or the shift
S turns negative and is cut to zero. The unit sees both coming from the
exponents it already has. With the margin D = t_n - b - mu_n, and because
abs(l_m) <= 2^15 and 28 <= l_n <= 30 whenever mu and t are nonzero, the
shift is S >= D + 14. The correction goes evenly to the k active entries
instead, ``a <- a - u (1^T a - 1) / k`` with u the active mask, when

- t = 0, that is 1^T s <= 0, or
- D < -14, where S could be negative.

The choice is registered in the cycle before sum-to-one issues, when t, b
and mu_n are already settled, so the schedule is the same for both forms.

==========================  ==============================================
step                        computed as
==========================  ==============================================
k                           number of active entries
(r_k, n_k)                  n_k = ceil(log2 k),
                            r_k = round(2^(14 + n_k) / k), a constant
                            table of 16 entries
a_i                         mac(a_i, r_k, mu_m, 29 + n_k - mu_n) for an
                            active i, unchanged otherwise, 24 bits
==========================  ==============================================

The data operand is r_k for an active entry and zero otherwise, and the
coefficient is mu_m, so the product is (1^T a - 1) / k to within the
rounding of r_k and mu_m.

The range of a is not guarded. A bound on the correction from the
exponents alone, 2^(16 - D), is far above its real size on a
well-conditioned model. On the ``workload`` model (t = (18774, 17),
b = 3) the bound passes 2^23 whenever abs(1^T a - 1) >= 2, that is for any
pixel about three times brighter than the endmembers, while the pixel at
3.5 times the mean endmember (1^T a - 1 = 2.5) has a largest correction
of 3.8, well inside the range. A correction that does leave the range
saturates the entry, and the steps that follow start from the saturated
value. An entry saturated at -2^23 is negative, so a step always follows
it. In ``tests/sum_sweep.py`` 4,165 of the 36,879 sums-to-one saturate a,
and in ``tests/sum_sweep.py --bright 30``, on host models of P = 2 to 8
with pixels of 1 to 16 times the endmembers, 58,694 of 255,845 do. None of
them was a pixel's last.

Active-set step
---------------

After sum-to-one the unit looks at the active entries. With one left it
stops (the lone survivor). Otherwise the pivot p is the most negative active
a_i, the lowest index on a tie. With no negative entry it stops. A step:

==========================  ==============================================
step                        computed as
==========================  ==============================================
column                      c_i = W_ip for i < P
reciprocal                  (r, n_r) = recip(c_p)
scalars                     (a_m, a_n) = norm16(a_p),
                            (s_m, s_n) = norm16(s_p),
                            (alpha_m, alpha_n) = norm16(a_m r),
                            (beta_m, beta_n) = norm16(s_m r)
scaled column               n_c = largest bit count of the c_i,
                            v_j = mac(0, c_j, -r, n_c), 16 bits
update a                    a_i = mac(a_i, c_i, alpha_m,
                            n_r + 44 - alpha_n - a_n) for i != p
update s                    s_i = mac(s_i, c_i, beta_m,
                            n_r + 44 - beta_n - s_n) for i != p
update W                    W_ij = mac(W_ij, c_i, v_j, 14 + n_r - n_c)
                            for i <= j, i != p, j != p
removal                     a_p = s_p = 0, W_ip = W_pj = 0, active bit p
                            cleared
second reciprocal           t = recip(sum over i of s_i)
sum-to-one                  as above, with the new t and the active
                            entries left
==========================  ==============================================

The updates use a - c (a_p/c_p) and s - c (s_p/c_p), which equal the
textbook a - v a_p and s - v s_p but need only a scalar product before the
vector pass. Every product in a step reads the values from before the
step. Because the removal writes exact zeros and clears the active bit, a
removed index can never be picked again, and a pixel takes at most P-1
steps.

The W update leaves entries whose row or column index is at or above P at
zero, because their c_i and v_j are zero.

Output
------

Entry i leaves as 0 when it was removed and as 0x7FFF when it is the lone
survivor. Otherwise the packer rounds every active entry to a word and
gives the largest word what the sum lacks:

==========================  ==============================================
step                        computed as
==========================  ==============================================
word w_i                    min(max(roundshift(a_i, 5), 0), 0x7FFF) for an
                            active i
fill f                      32768 minus the sum of the active w_i
largest j                   the active i with the largest w_i, the lowest
                            index on a tie
output                      w_j + f, clamped to 0 to 0x7FFF, for j, and
                            w_i for every other active i
==========================  ==============================================

The vector then sums to exactly 32768, or to 32767 where w_j + f would pass
0x7FFF, which happens when one entry holds nearly all of the pixel (226 of
the 50,440 vectors of ``tests/sum_sweep.py --bright 30``, all of them
scaled endmembers). The fill is the rounding of the words plus what
sum-to-one left undone. It reached 8 LSB in ``tests/sum_sweep.py``, 19
LSB with ``--bright 30`` and 35 LSB on the unit bench's ``bright`` run, so
it moves only the largest entry, and by little.

Beat k carries entry 2k in bits 15:0 and entry 2k+1 in bits 31:16, zero
when 2k+1 = P, and ``m_axis_tlast`` is set on beat ceil(P/2)-1.

Schedule
--------

The unit has eight multiply-accumulate units. Element i of a, s and c
belongs to unit i for i < 8 and to unit 15-i otherwise, and so does column
j of W, so that every unit holds 17 entries of the upper triangle as a ring
that turns once per step. A unit has four stages (operands, product, shift,
subtract and saturate), so an operation issued in cycle t has its result
written at the end of cycle t+3. The product is a radix-4 Booth tree that
ends in one carry chain. The shift stage keeps 27 bits of the shifted
product and a flag for anything wider, because such a product saturates the
result whatever the base, and the subtraction is then only 28 bits wide.
The normalizer's result is registered once before it reaches its target
register, because the normalizer, its input select and its fanout do not
fit in one period. A reciprocal therefore takes six cycles from the
normalization of its operand. A scalar product with its normalization still
takes two, because alpha and lambda bypass their own registers in the cycle
after their normalization.

A step takes 38 cycles at every P. Cycle 1 is the cycle after the sign scan
has registered the pivot.

=======  ======================================================  ======
cycles   work                                                    count
=======  ======================================================  ======
1        read the pivot column and c_p                           1
2-8      normalize c_p, reciprocal, normalize a_p and s_p        7
9-10     scale the pivot column, alpha and beta alongside        2
11-14    update a and s                                          4
15-31    update W, 17 entries on each unit; from cycle 15 the    17
         sums of a and s, the second reciprocal and the new
         scalar of sum-to-one run alongside
32-33    sum-to-one                                              2
34-36    last results written                                    3
37-38    sign scan and pivot select                              2
=======  ======================================================  ======

The W update decides the length. Everything that sum-to-one needs is ready
at cycle 30, so the second sum-to-one waits for the units to finish the
sweep. The plan's table counts the step at 35 cycles with units of three
stages. The fourth stage, needed to close the subtraction and saturation at
8.47 ns, adds one cycle to the scaled column and one to the last results,
and the register behind the normalizer adds one to the reciprocal.

The sign scan looks at one half of a at a time, so it needs eight leaves
instead of sixteen. The lower half (entries 0 to 7) enters in cycle 36, as
soon as its last result is written, and its winner is held. The upper half
enters in cycle 37, and in cycle 38 its winner is compared with the held
one, which stays on the left so that a tie goes to the lower index. The
scan registers the pivot in binary and one-hot. The one-hot copy drives the
column read, which is an AND-OR of the 16 candidates of every row, and the
reads of c_p and s_p.

A pixel whose vector arrives in cycles 0 to P-1 has its first sum-to-one
issued in cycles P+4 and P+5 and its pivot registered at the end of cycle
P+10. Each step adds 38 cycles. The packer then takes two cycles (state
``TALLY``) for the output sum. In the first the words are summed in pairs
and the larger word of each pair is registered with its place in the pair,
and in the second the sum and the other three levels of compares are
finished, because the 16 words, their sum and the four levels of compares
do not fit in one period. It then writes ceil(P/2) beats into the output
FIFO, one a cycle. The FIFO holds four beats besides the
``m_axis`` register, which keeps the stream at one beat a cycle while the
sink is ready. A sink that stalls holds the packer, and with it the next
pixel. After a pixel that took a step the unit restores s and t and reloads
W, which takes P(P+1)/2 + 4 cycles plus, for P < 9, 17 - P cycles to shift
zeros into the unused part of the rings. At P = 8 a pixel without a step
occupies the unit for 26 cycles and a pixel with one step for 113, from its
first row to the end of the W reload (the Engine specification, section
Worked example, gives the cycles). Both are below the lanes' 128, so the
unit never holds up the array at the workload.

Unit bench
----------

The unit bench (``tests/aset/run.sh``) drives ``emu_aset`` alone with a model
of the Gram memory and compares every ``m_axis`` beat with the model. Each
run takes the unconstrained vectors that the model's lanes compute from a
generated case, or random vectors on a case's model, and the row shifts
forwarded during the start load are checked against the memory. The
``sum`` cases hold pixels on ill-conditioned models that miss sum-to-one
without its Euclidean form, so their runs and ``random11`` fail on an RTL
without it, and ``stress`` has a model with 1^T s below zero. The
``bright`` run takes scaled mixtures on a host model of P = 2 (spectra
between 300 and 2,500, seed 59), whose rounded words miss the sum by up to
27 LSB, and then, after a second start, bright pixels on the ``workload``
model, which a Euclidean form guarded by the range of a spread over every
entry. The ``edges`` run holds vectors on ``p16``'s model that sum to one
within a few units, so that sum-to-one leaves them almost as they are:
equal shares over random sets of entries, whose words tie for the largest
while the fill is not zero, and one entry near one, whose fill would pass
0x7FFF. A packer that gives a tie to the higher index at any level of its
compare tree, or lets the fill pass 0x7FFF, fails it. A run with
``+isolated=1`` sends each vector alone and times it from its first row to
its last beat, so the difference to a vector without a step, divided by the
steps, is the step time. An assertion in the unit fails when a removed index
is picked again. The ``mac`` run checks one multiply-accumulate unit alone
against base - roundshift(d k, shift), saturated to 24 and 16 bits, on
400,000 random operations, one in five with a shift below 21 and one in
seven with a product of -2^15 by -2^15 or 2^15 - 1, where the saturation
flag matters most. The ``pivot`` run checks the sign scan alone on 20,000
random vectors and masks drawn from a few values, so that equal entries
are common, because the vector runs almost never meet a tie. A scan that
gives a tie to the higher index fails it.

==========  ================================  ===================  ========
run         vectors                           stream               result
==========  ================================  ===================  ========
loaded      40 of ``loaded``                  back to back         pass
workload    200 of ``workload``               back to back         pass, 47
                                                                   cycles a
                                                                   vector
p16         16 of ``p16``, 1 to 15 steps      one at a time        pass, 38
                                                                   cycles a
                                                                   step
p11         40 of ``p11``                     gaps, ready 60%      pass
p1          20 of ``p1``                      back to back         pass
large       30 of ``large``                   ready 30%            pass
random16    120 random, P = 16                ready 80%            pass
random8     200 random, P = 8, 1 to 7 steps   gaps, ready 50%      pass
restart     ``p11``, then a start with        ready 90%            pass
            ``loaded``'s image
sum11       13 of ``sum11``                   back to back         pass
sum14       12 of ``sum14``, up to 13 steps   one at a time        pass, 38
                                                                   cycles a
                                                                   step
sum9        12 of ``sum9``                    gaps, ready 60%      pass
sum10       12 of ``sum10``                   ready 40%            pass
random11    150 random on ``sum11``'s model   ready 70%            pass
stress      10 of ``stress``                  back to back         pass
bright      80 at 1 to 16 times on a P = 2    ready 80%            pass
            host model, then 60 at 3 to 6
            times on ``workload``'s model
edges       60 on ``p16``'s model, ties and   gaps, ready 90%      pass
            fills at 0x7FFF
mac         400,000 random operations         every cycle          pass
pivot       20,000 random vectors             every fourth cycle   pass
==========  ================================  ===================  ========

The results are those of ``tests/aset/run.sh`` on the RTL of f425bc3.

Size
----

``tests/aset/timing.sh`` synthesizes the unit flat at the slow corner in
two ways and counts the cells without the mapper's buffers. The flow
mapping repeats the synthesis steps of the flow: the Kogge-Stone carry map,
ABC with the flow's area script against the 8.47 ns period, and the flow's
driver and load. The plain mapping uses ABC's default script, like the
unit's earlier figures, which also used Yosys's Booth option (42,156 cells
at de17ac0). ABC's choices move the plain count by up to
about 1,500 cells between small RTL changes, so the area in um2 is the
steadier figure. ``TMPDIR=/tmp yosys -c tests/aset/size.tcl`` gives the
parts alone with the plain mapping.

=================  ===========  ==============  ===========  ==============
RTL                flow cells   flow area       plain cells  plain area
                                (um2)                        (um2)
=================  ===========  ==============  ===========  ==============
de17ac0            59,870       800,982         48,741       762,164
52f8610            45,858       671,625         37,382       629,972
0c426e5            45,576       668,390         37,153       630,398
4313649            46,018       673,210         37,465       633,835
f425bc3            49,464       715,666         41,053       678,071
7c26c4b            50,335       727,594         41,171       681,439
=================  ===========  ==============  ===========  ==============

The flip-flops went from 6,147 to 6,135. The flow's hierarchical synthesis,
which gave 68,346 cells for an earlier version, has not been run on this
RTL. The savings came from:

- the Booth tree, which replaces the array multiplier that the flow maps
  without ``-booth``, and a 28-bit subtraction,
- clock gates on a, s, v, c, the FIFO entries, the W ring tails and the
  scalar path's registers, where every flip-flop used to carry a hold
  multiplexer,
- the column read as an AND-OR on a one-hot pivot, which ABC maps about
  2,000 cells smaller than the 16-way multiplexers it built from the
  binary pivot,
- the sign scan over one half at a time, the block shift from bits 15 to
  22 of s only, mu summed in place, and a FIFO of four beats,
- the summing tree fed from one register behind the units instead of a
  four-way multiplexer over a and s, which saves about 600 cells but adds
  192 flip-flops and about 7,000 um2.

The Euclidean sum-to-one (4313649) adds 24 flip-flops (6,159 to 6,183)
and about 0.7% of area: the count of active entries, its reciprocal table,
the registered choice and a third input on the data, coefficient and shift
multiplexers of sum-to-one. The packer's output sum (f425bc3) adds 238
flip-flops (6,183 to 6,421) and 6.3% of area in the flow mapping: 16
rounded words instead of two, their adder tree and compare tree, and the
registers between its two cycles, of which the eight pair sums are 128.
Keeping the larger word of each pair instead of each group of four
(7c26c4b) adds 64 more flip-flops (6,485) and 1.7% of area in the flow
mapping.

=====================  ======  ==========
part, alone            cells   flip-flops
=====================  ======  ==========
multiply-accumulate    1,676   135
unit, each of eight
W rings and pivot      6,137   2,176
column read
scalar path            3,248   310
(reciprocal)
sign scan              1,367   130
output FIFO            276     173
whole unit             37,552  6,135
=====================  ======  ==========

The eight multiply-accumulate units are about 13,400 cells, a third of the
unit, and they are needed to update the 120 entries of W within a step. The
column read is most of the 3,961 cells of logic in the W file, because it
gives every one of the 256 bits of c a choice of 16 entries in one cycle.
Both are set by the step of at most 40 cycles, and the unit stays well
above the plan's 10,500 cells. The scalar path still uses the operator ``*``, which the flow
maps as an array multiplier. A shared Booth multiplier module would save
about 500 cells there, but it would be a new RTL file for the flow's file
list.

Timing
------

``tests/aset/timing.sh`` also times both netlists in OpenROAD at the slow
corner (1.08 V, 125 C) with ideal clocks and wires, 8.47 ns on ``clk``,
``clk_w``, ``clk_mac`` and ``clk_vec`` and 0.25 ns of setup uncertainty.
Fanout is repaired first (``repair_design -pre_placement`` with gain
buffering and a fanout limit of 8), so the paths show the logic's own
depth. Nothing is placed, and
placement is expected to cost about 0.6 ns, which is why 1.0 ns of margin
is aimed at.

=========  ================  ================  =====================================
RTL        flow mapping      plain mapping     worst paths (flow mapping)
=========  ================  ================  =====================================
de17ac0    +0.80 ns          +0.35 ns          start-load row sum, normalizer,
                                               multiply-accumulate product
52f8610    +1.20 ns          +1.32 ns          normalizer into the scalar path's
                                               factor and target registers
78668b5    +1.43 ns          +0.94 ns          normalizer into its result register
                                               (``held_mantissa``, ``held_exponent``)
d36f25a    +1.91 ns          +1.56 ns          as for 78668b5
0c426e5    +1.97 ns          +1.40 ns          as for 78668b5
4313649    +1.69 ns          +1.28 ns          as for 78668b5; plain mapping,
                                               multiply-accumulate product
f425bc3    +1.20 ns          +0.77 ns          output sum's first cycle, from a
                                               into the groups' largest words
                                               (``group_key``, ``group_index``)
7c26c4b    +1.86 ns          +1.12 ns          output sum's first cycle, from a
                                               into the pair sums
                                               (``pair_total``), and in the plain
                                               mapping the normalizer into
                                               ``held_exponent``
=========  ================  ================  =====================================

Up to d36f25a only ``clk`` and ``clk_w`` were constrained, which left the
registers on ``clk_mac`` and ``clk_vec`` (the units' operands and results,
a, s, v and c) untimed. With all four clocks 0c426e5 gives the same worst
slacks, and those registers keep at least 1.51 ns (the plain mapping's
product register, ``doubled``). The logic of the Euclidean sum-to-one ends
on paths with more than 4.2 ns of slack and leaves the normalizer's path
as it was. The same logic written with a two-dimensional table (d873af2)
gave +1.32 ns and +1.15 ns on the normalizer's path and 46,207 cells, which
is again ABC's mapping. When the output sum's first cycle ended in the
largest word of each group of four (f425bc3), rounding and two levels of
compares from a, it was 0.23 ns short of the 1.0 ns margin in the plain
mapping. With one level of compares in the first cycle its worst paths are
the pair sums (+1.86 ns flow, +1.35 ns plain), and the three levels of the
second cycle keep +3.02 ns and +1.96 ns (``tally_largest``). With the
largest word found in one cycle it missed by 1.23 ns (flow mapping), and
with the sums of four in the first cycle the plain mapping gave +0.69 ns
on them, hence the pair sums. The normalizer's path has +2.10 ns (flow)
and +1.12 ns (plain) into ``held_exponent``.

ABC maps the same paths differently after small changes elsewhere, so the
slacks move between runs. The RTL of eacec5a, which differs from 52f8610
only in how two signals are written, gave +1.23 ns and +0.84 ns, so the
plain mapping has not held the 1.0 ns of margin in every run.

The normalizer is the unit's deepest path. Its input is picked by a
one-hot select, its leading one is found by a tree of pairs, and its
exponent takes the rounding carry from the shifted bits instead of from the
adder. Placement of 634182c (run ``placement-3``) showed that this margin
was not enough once the normalizer also drove eight target registers, the
factor multiplexer and the seed table. Synthesis moves the operand register
behind the seed table (the table reads only the operand), so the path from
the diagonal ran through the normalizer and the table in one cycle and
missed by 1.43 ns, and the paths into the target registers missed by up to
0.58 ns. The normalizer's result now goes into one register
(``held_mantissa``, ``held_exponent``), and the targets, the seed table and
the factor multiplexer are fed from there (commit 78668b5), and that
register is now the worst endpoint. Commit d36f25a only adds clock gates to
the unit, so the 0.5 ns that it gains is taken to be ABC's variation. The start load
seeds each row sum with the rounding constant, so the row sum and its
rounding share one adder.

Only setup was checked, with ideal clocks. Hold, the clock gates' enables
behind a real clock tree, and the paths from ``test_en`` are left to the
flow and to sign-off.

Error budget
------------

The lanes round each pseudo-inverse row to 16 bits, which puts an error of
a few output LSB into the unconstrained abundances. The widths of the unit
are chosen so that its own rounding stays below that floor on the workload.

The sensitive quantities are c_p and s_p / c_p. A 16-bit W holds a small
diagonal entry with few significant bits, and s' = s - c (s_p/c_p) cancels
when the sum of s is small. Both matter only for pixels that take a step,
and pixels without a step are limited by the lanes alone. Widening W, the
reciprocal, s_p / c_p and v to 20 bits would make every multiply-accumulate
unit 20x20 and two pipeline stages deep, which roughly doubles the unit,
while the unit's own error on the workload is already below one LSB on
average (`Accuracy`_). The 16-bit widths are kept. Pixels that need several steps on a poorly conditioned model lose
more, because each downdate adds the rounding of a 16-bit W.

On ill-conditioned models that rounding builds up. ``python3
tests/sum_sweep.py`` runs 3,600 vectors on host models with P = 9 to 16 and
condition numbers of 147 to 800 and on the engine's own extractions at
P = 10: mixtures with abundances down to -0.6, flat pixels near full scale,
endmembers scaled to full scale and bright mixtures. Over a pixel's steps
the exact 1^T s of the active entries falls from tens of thousands of units
of s to below a hundred, while the unit's value drifts from it by up to
tens of units a step and ends near zero or below. Sum-to-one takes its
Euclidean form at least once in 1,311 of the vectors. Without that form,
the rounded words of 661 vectors would miss the sum by more than 8 LSB, up
to four times one. With it, the rounded words of every vector lie within
8 LSB of the sum, and the packer's fill makes every output vector sum to
exactly 32768. With ``--seed 26 --models 64 --extractions 8`` (7,200
vectors) the rounded words of one vector are 9 LSB off.

The abundances of the 661 pixels stay inaccurate, however. Against a fully
constrained least-squares solution in double precision, on the 567 of them
whose lane results do not saturate, the largest error is the full scale
for the median pixel, and its mean is 23,133 LSB (21,254 without the
Euclidean form), because the drifted W and s pick other pivots, and in
about one step in eight of the sweep the update of a needs a negative
shift and is cut. Only wider W and s would mend that.

Bright pixels are served poorly even on a well-conditioned model. On the
``workload`` model, 301 pixels of 3 to 6 times the endmembers (3.5 times
the mean endmember and mixtures) are a mean of 11,352 LSB and a median of
2,732 LSB off such a solution in their largest entry, as they were before
the Euclidean form existed, and 268 of their 2,231 sums-to-one saturate
a. The pixel at 3.5 times the
mean endmember leaves as the lone survivor that the solution also gives.
The figures of `Accuracy`_ come from the model's test on the generated
cases.

Accuracy
--------

The accuracy is stated against two references in double precision: a fully
constrained least-squares solution of each pixel, computed from the
extracted endmembers (the endmember memory's contents) by trying every
support, and the unit's own algorithm run in double precision on the same
unconstrained vector that the lanes deliver. The first is the engine's
accuracy, the second the share of this unit. The figures come from the
``workload`` case (P = 8, 200 pixels) and are printed by

    ``python3 -m pytest tests/test_unmix.py -k accuracy -s``

=====================  =====  ======  ====  ====
against                steps  pixels  mean  max
=====================  =====  ======  ====  ====
FCLS on the pixel      0      150     11.9  14
FCLS on the pixel      1      50      14.3  25
unit in double         0      150     0.65  2
unit in double         1      50      1.12  3
=====================  =====  ======  ====  ====

Errors are the largest over the P abundances of each pixel, in LSB of
Q1.15, and the mean is over pixels. The engine's error is set by the lanes.
Their 16-bit rows put about five LSB into the unconstrained abundances, and
sum-to-one gathers the errors of all P rows into each entry through
s / (1^T s). The unit itself adds about one LSB on average, most of it the
packer's fill, which the reference, rounded entry by entry, leaves out. The test
fails when the engine's mean error passes 16 LSB or its largest 32, or when
the unit's own largest error passes 16 LSB.

These figures hold for the workload case. On other scenes the error follows
the 16-bit limit of the rows and grows with the condition number, and no
bound is given. In 32 simulated scenes of the workload's kind (P = 8,
condition numbers 78 to 218, two LSB of noise, one pure pixel per
endmember), the engine's error against FCLS went over a mean of 16 LSB or a
largest of 32 LSB in 27, with means up to 31.9 LSB and largest errors up to
48.8 LSB, while the lanes stayed at the 16-bit limit.
