Engine specification
====================

The engine ``emu_engine`` learns up to 16 endmembers from a training subset by
vertex component analysis and then unmixes every pixel into fully constrained
abundances. Pixels of 128 signed 16-bit bands come in on ``s_axis_`` at the
west edge, and abundance vectors in Q1.15 leave on ``m_axis_`` at the east
edge, so the data crosses the die from west to east. The core runs at
118 MHz (8.47 ns) on ``clk``. The register file runs on ``apb_pclk`` at
40 MHz, asynchronous to the core. The block is built flat in IHP SG13G2 with
14 SRAMs.

The one sizing parameter is ``LANES``, the number of multiply-accumulate
lanes in the projection array, each with its own pseudo-inverse bank. The
statement of work allows 8 to 10, and it is 8, the smallest, because
synthesis came out far above the planned size (section `Units`_).

What is seen at the ports and registers is specified in the Interface
specification. The arithmetic of extraction is given in Numbers of
extraction, and that of the active-set unit in Unmixing. The bit-exact
reference model in ``model/`` follows both.

Data flow
---------

Extraction
~~~~~~~~~~

The host writes P (1 to 16), the training count and the LFSR seed, and gives
START EXTRACT. The control unit copies the configuration and then, for each
endmember k from 0 to P-1, runs three steps.

#. DIR. The orthogonalization unit draws a 128-entry direction from the LFSR,
   makes it orthogonal to q_0 to q_(k-1) by modified Gram-Schmidt in the
   scratch area of the Gram memory, scales it to 16 bits and writes it into
   banks 0 (even bands) and 1 (odd bands).
#. Training pass. Ingress takes exactly TRAIN_COUNT good pixels. Lanes 0 and
   1 take the two bands of every beat straight from ingress, so a training
   pixel takes 64 cycles, the line rate. At the end of each pixel the extreme
   tracker compares the absolute value of the raw 41-bit sum with the best of
   the pass. A pixel that beats it becomes the candidate by keeping its slot,
   and the previous candidate's slot is freed, so no pixel is ever copied.
#. QR. The candidate slot is copied into the endmember memory as endmember
   k, and the QR factors grow by one column: two sweeps of modified
   Gram-Schmidt, r_kk from the reciprocal square root, and q_k into the
   basis memory.

After the last pass, FINAL inverts R in place, writes the pseudo-inverse rows
into the banks with their row shifts, and writes the inverse Gram matrix W
into the Gram memory. The active-set unit then loads the model, and the engine
goes on unmixing until STOP. A pass with no candidate, a residual below the
rank limit or a FINAL that saturates ends the run with a rank error.

The host streams the training subset P times. ``s_axis_tready`` stays low
between passes while DIR and QR run, and after the last pass while FINAL runs
and the model is loaded. The unit bench of the orthogonalization unit
measured, at P = 8, 13,428 cycles for all DIR commands, 28,852 for all QR
commands and 12,104 for FINAL (Numbers of extraction, section The unit), which
is 0.46 ms at 118 MHz on top of the training passes.

Unmixing
~~~~~~~~

Each pixel is written into one of the four slots of the pixel buffer as it
arrives, and when its last beat is in, the slot joins the queue of full slots.
The projection array takes the oldest full slot and makes ceil(P/LANES)
passes of 128 cycles. In each cycle one band is read from the slot and
broadcast to every lane, while each lane reads its own bank at the same
address and adds the product to its 40-bit accumulator. At the end of a pass
each lane moves its sum into a result register, so the next pass, or the next
pixel, starts in the next cycle. The rows are scaled by their row shifts,
saturated to Q4.20 and handed to the active-set unit one a cycle.

The active-set unit applies sum-to-one. While an active abundance is negative
it removes the most negative one by a rank-one downdate of W (one active-set
step) and applies sum-to-one again over the entries still active. The packer
rounds the result to Q1.15, adds what the words lack of 32768 to the largest
of them, and writes ceil(P/2) beats into the output FIFO, which drives
``m_axis_``. The unit works on pixel n while the array projects
pixel n+1. After a pixel that took a step, the unit reloads W from the Gram
memory and restores s and t from their master copies before it takes the next
vector.

Backpressure runs the other way. A low ``m_axis_tready`` stops the FIFO, a
full FIFO stops the active-set unit, which holds ``ab_ready`` low. The rows
then wait in the lanes' result registers, the array holds the last band of its
next pass, the slots fill, and ``s_axis_tready`` falls at the first beat of
the next pixel.

Worked example
~~~~~~~~~~~~~~

Take P = 8, a model already loaded, a source that sends without gaps and a
sink that is always ready. Pixel n needs one active-set step and pixel n+1
none. Cycle 0 is the cycle in which the first beat of pixel n is taken, and an
event listed in cycle c is registered at the rising edge that ends it. The
cycles below were measured with ``tests/example/run.sh``, which runs the
``loaded`` case (pixels 0 and 1) in the top-level testbench with a monitor
bound into ``emu_engine``.

============  ================================================================
cycle         event
============  ================================================================
0 to 63       pixel n arrives in slot 0, one beat a cycle, each beat written
              one cycle after it is taken
64            ``pix_end``, and slot 0 joins the queue of full slots
64 to 127     pixel n+1 arrives in slot 1
65            the array takes slot 0
66 to 193     the array's pass over pixel n, band b issued in cycle 66 + b,
              which reads bank word b in cycle 67 + b
193           the array takes slot 1 with pixel n's last band
194           slot 0 is released, and the pass over pixel n+1 starts
202 to 209    rows 0 to 7 of pixel n reach the active-set unit
220           the sign scan registers the pivot at the end of the cycle, one
              entry is negative
221 to 258    the active-set step (38 cycles)
259           the sign scan has found no negative entry
260 to 261    the packer forms the output sum
262 to 265    the packer issues four beats, and the first is on ``m_axis_``
              at 265
266 to 314    W is reloaded and s and t are restored (49 cycles)
315 to 329    the active-set unit is idle (15 cycles)
330 to 337    rows 0 to 7 of pixel n+1 reach the active-set unit
349           no entry of pixel n+1 is negative
350 to 351    the packer forms pixel n+1's output sum
352 to 355    the packer issues pixel n+1's beats, the first on ``m_axis_``
              at 355
============  ================================================================

The handoff costs the array nothing. Pixel n+1 was taken in the cycle of pixel
n's last band, and its rows reach the active-set unit 15 cycles after the unit
went idle. Pixel n+1 occupies the unit for 26 cycles, from its first row to
the packer's last beat, and its first beat leaves 25 cycles after its first
row. Without its step, pixel n would have given its first beat at 227.

Throughput
----------

A pixel's latency, from its first beat to its first abundance beat, is
64 + 128 ceil(P/LANES) + 27 + r cycles when the active-set unit is free,
where r = P - LANES (ceil(P/LANES) - 1) is the number of rows in the last
pass, plus 38 cycles for each active-set step. At P = 8 that is 227
cycles (1.92 us) without a step and 265 with one. The worked example measured the 265 of
pixel n, and the 227 adds pixel n's 202 cycles to its first row and the 25
that pixel n+1 took from its first row to its first beat. At P = 16 the
figure gives 355 cycles, which matches the 299 cycles from
``s_axis_tlast`` to ``m_axis_tlast`` that the ``p16`` run of the testbench
measures for its pixel without a step. At P = 11
(``tests/example/run.sh p11``) the one-step pixel 0 of the ``p11`` case gave
its first beat at 388, which is 64 + 256 + 30 + 38.

The array and the active-set unit overlap, so the sustained rate is set by the
slower of the two. The array needs 128 ceil(P/LANES) cycles a pixel. The unit
needs, at P = 8, 26 cycles for a pixel without a step and 113 cycles for a
pixel with one, the W reload included, as in the worked example (Unmixing,
section Schedule). At the workload, eight endmembers with a quarter of the
pixels needing one step, the unit's mean is 0.75 x 26 + 0.25 x 113 = 47.75
cycles, and its unit bench measured 47 on the ``workload`` case
(``tests/aset/run.sh workload``, figure ``aset_pixel_cycles``). The array
therefore sets the rate, and the testbench measured 129 cycles a pixel at the
ports (``bench_pixel_cycles`` in run signoff-12), 11 cycles (7.9%) inside the
140-cycle target.

A pixel with two steps takes about 151 cycles in the unit, 23 more than a
pass. The next pixel's rows then wait in the result registers, and the array
loses cycles only if the unit is still busy when the pass after that ends. At
P = 8 a long run of pixels with two or more steps slows the stream to the
unit's rate. The plan expected the array to stall only from three steps on.

While the unit is busy, the rows of the finished pass still move through the
pick, scale and row registers of the projection array, and the first row
waits in the row register at the unit's input. The unit therefore takes it in
the first cycle that it is ready, with no pipeline to refill. At P = 16, with
the pixels sent back to back and ``m_axis_tready`` held high, a pixel that
follows one with two or more steps gives its ``m_axis_tlast`` exactly
184 + 38 s cycles after that of the pixel before, where s is its own number
of steps. The 184 cycles hold the W reload after the stepped pixel (140
cycles at P = 16), the 16 rows, the sum-to-one, the two cycles of the output
sum and the eight beats. The figure was read from the ``p16`` run of the
testbench on the RTL of commit f425bc3, for each of the 14 such pixels of
the case (s of 0 and of 3 to 15).

An active-set step takes 38 cycles at every P, against a limit of 40. The
plan's table counted 35 with three-stage multiply-accumulate units. The fourth
stage, needed to close the subtraction and saturation at 8.47 ns, adds one
cycle to the scaled column and one to the last results. The register behind
the reciprocal's normalizer, needed because the normalizer and its fanout do
not fit in one period at the slow corner, adds one cycle to the reciprocal
and one to the sum-to-one of every pixel. The cycle-by-cycle
schedule is in Unmixing, section Schedule.

==========================================================  ======
part of the step                                            cycles
==========================================================  ======
read the pivot column and c_p                               1
normalize c_p, reciprocal, normalize a_p and s_p            7
scale the pivot column, alpha and beta alongside            2
update a and s                                              4
update W, 17 entries on each of eight units, with the       17
sums of a and s and the second reciprocal alongside
sum-to-one                                                  2
last results written                                        3
sign scan and pivot select                                  2
total                                                       38
==========================================================  ======

The unit bench measured 38 cycles for every step of the ``p16`` case, which
takes each step count from 1 to 15 (``tests/aset/run.sh p16``, figure
``aset_step_cycles``), and the testbench gives ``bench_max_step_cycles`` = 38
at the ports (the bench check of run signoff-12). The targets below hold the
port figures to 140 and 40.

Units
-----

The table gives each unit's cells after the flow's synthesis (``make synth``,
Yosys with the ABC area script and the hierarchy kept, at the slow corner),
read by ``python3 flow/unit_cells.py`` from the synthesis report. The column
634182c is the RTL of run ``placement-3``, and the other columns are the RTL
of d295b0f, synthesized with ``make synth`` outside the flow's runs.
Cells of the SRAM wrappers count with their unit, and the 14 macros are left
out. The figures are from before placement, so they hold no clock tree,
repair or hold buffers. The plan's estimates are given for comparison.

=========================  ========================  =======  =======  =======  ======  =========
unit                       modules                   planned  634182c  cells    flops   um2
=========================  ========================  =======  =======  =======  ======  =========
ingress and pixel buffer   ``emu_ingress``           1,000    627      675      123     11,189
projection array           ``emu_proj``,             7,000    26,713   20,873   1,815   264,108
                           ``emu_lane`` x 8
orthogonalization and      ``emu_ortho``             4,500    16,133   15,559   1,676   215,310
reciprocal unit
active-set unit            ``emu_aset``              10,500   56,577   56,429   6,274   798,658
extreme tracker            ``emu_extreme``           600      902      902      124     12,852
APB registers              ``emu_apb``               1,800    1,020    1,043    164     15,471
control, clocks and        ``emu_ctrl``,             600      1,045    1,057    150     15,470
resets                     ``emu_clkrst``
total                                                26,000   103,017  96,538   10,326  1,333,058
=========================  ========================  =======  =======  =======  ======  =========

The active-set unit is still over five times its estimate. Alone, with the
flow's mapping, its eight multiply-accumulate units take about 13,400 cells
and the W register file with its single-cycle pivot column read about 6,100
(Unmixing, section Size). Both are set by the 40-cycle step. A lane is now
about 2,200 cells (2,876 at 634182c), because its 16x16 product uses the
radix-4 Booth tree of those multiply-accumulate units instead of the array
multiplier that the flow builds from the operator, and its accumulator and
result register load on gated clocks. The orthogonalization unit gives
11,737 cells with Booth multipliers and area mapping
(``tests/ortho/cells.sh``, Numbers of extraction, section The unit), and
the table gives its count with the flow's mapping.

The sign-off size check allows 1.5 times the 64,000 cells of the
specification's limit, that is 96,000 synthesized cells without buffers and
ties. The table below gives its count (``signoff run --only size`` on the
synthesis of each RTL) for the changes since run ``placement-3``.

====================================================  =======  ==========
RTL                                                   commit   size check
====================================================  =======  ==========
run ``placement-3``                                   634182c  97,020
normalizer result registered, tracker fed from the    7a0de0c  97,588
registered leading position, ingress ready formed
from registers
clock gates instead of hold multiplexers on the wide  d36f25a  94,865
registers that load now and then (lanes, array,
orthogonalization datapath, active-set unit)
radix-4 Booth tree for the lanes' 16x16 product       d295b0f  90,575
====================================================  =======  ==========

ABC's choices move these counts by a few hundred cells between runs. The
eight multiply-accumulate units of the active-set unit, for example, grew by
64 cells each from 634182c to 7a0de0c without a change to their RTL, so
most of the 568 cells between the first two rows are not the 42 flip-flops
and few gates that the three timing fixes added. The plan expects about
32,000 placed cells and 600,000 um2 of standard cells, where the synthesis
gives 1,333,058 um2. ``LANES`` is already at its lower bound. The outline
therefore follows the measured area (Floorplan and power grid, section
Outline). The RTL was frozen later, at 0c426e5. On release 1.0 (run
signoff-12) the synthesized netlist holds 96,462 cells, buffers and ties
included, and the size check passed. The routed database of that run holds
121,442 cells of 1,811,062 um2.

Every SRAM, clock gate and synchronizer sits behind a wrapper
(``emu_sram_*``, ``emu_clkgate``, ``emu_clkmux``, ``emu_sync2``).

Unit handshakes
---------------

All signals below are on the core clock. A pulse lasts one cycle.

Ingress.
  Every pixel is written into a free slot of the pixel buffer, word
  ``64*slot + beat`` holding bands 2*beat (bits 15:0) and 2*beat+1 (bits
  31:16). ``s_axis_tready`` is low at the first beat of a pixel while no slot
  is free, while ``intake_en`` is low, and, in a training pass, once
  ``cfg_train_count`` good pixels of the pass have been received. A pixel
  already started is always received to its end. A pixel is good when its
  ``tlast`` comes on beat 63. A pixel whose ``tlast`` comes early is ended at
  that ``tlast``. A pixel with no ``tlast`` on beat 63 is received and
  discarded through its next ``tlast``, and its beats after beat 63 are not
  written. ``pix_end`` pulses in the cycle after the ``tlast`` beat is
  accepted, with ``pix_slot`` and ``pix_bad``.

  A pixel whose first beat is taken while ``train_mode`` is high is a
  training pixel. Each of its beats is also forwarded on ``beat_valid``,
  ``beat_data``, ``beat_slot`` and ``beat_last`` (the ``tlast`` beat), in
  the cycle after its acceptance. ``pass_start`` loads the pass count with
  ``cfg_train_count``, and ``pass_pixels_done`` is high once that many good
  training pixels have been received. Training slots are released by the
  extreme tracker.

  Any other pixel is an unmixing pixel. A good one's slot joins the queue of
  full slots at ``pix_end``, unless ``slot_flush`` comes in the same cycle,
  and a bad one's slot is freed at once.
  ``full_valid`` and ``full_slot`` show the oldest full slot and ``full_pop``
  takes it. Releases come on ``proj_rel_*``, ``extreme_rel_*`` and
  ``ctrl_rel_*`` and can come in the same cycle. ``slot_flush`` frees every
  slot and empties the queue, except that the slot of a pixel still being
  received stays taken until that pixel ends.

  The pixel buffer read port serves the projection array, the
  orthogonalization unit and the window, which never read in the same cycle.

Projection array.
  In training, lanes 0 and 1 multiply bands 2m and 2m+1 of each beat by
  word m of banks 0 and 1 and accumulate in 40 bits. At the end of each
  training pixel ``train_sum_valid`` pulses with ``train_sum`` (the 41-bit sum
  of the two raw accumulators), ``train_slot`` and ``train_bad``, in pixel
  order.

  In unmixing the array pops the oldest full slot and makes
  ceil(P/LANES) passes of 128 cycles. In pass n, cycle b, it broadcasts band b
  to every lane, and lane l reads its bank at address 128*n + b, so row
  r = n*LANES + l of the pseudo-inverse sits in bank r mod LANES at offset
  128*floor(r/LANES). The result of row r is
  ``a_r = sat24(roundshift(acc_r, rs_r))``, a signed 24-bit value in Q4.20,
  where ``roundshift(x, k)`` is ``(x + 2^(k-1)) >>> k`` for k > 0 and x for
  k = 0, and ``rs_r`` is the row's 5-bit shift. Rows go to the active-set unit
  on ``ab_valid``, ``ab_row``, ``ab_data`` and ``ab_last`` in increasing
  order, ``ab_last`` on row P-1, each taken when ``ab_ready`` is high. The
  slot is released in the cycle after its last band has been issued. The
  next pixel is popped in the cycle of the last band and starts in the next
  cycle, unless the rows of the previous pass are still in the result
  registers, in which case the last band of the pass waits for them to leave.

  The bank port ``ortho_bank_*`` writes only. The window port reads and
  writes, with the two-cycle read latency. Row shifts are written on
  ``shift_we``, ``shift_row`` and ``shift_val``.

Extreme tracker.
  ``pass_start`` sets the best value to zero and drops the candidate. For each
  training sum, a bad pixel's slot is released. A sum whose absolute value
  ``|x|`` is strictly greater than the best makes its slot the candidate and
  releases the previous candidate's slot. Any other slot is released.
  ``cand_valid`` and ``cand_slot`` show the candidate. A pass that ends with
  no candidate is a rank error.

  The direction source is a 32-bit Galois LFSR shifting right with the mask
  0x80200003 (x^32 + x^22 + x^2 + x + 1). Each step is
  ``s = (s >> 1) ^ (s[0] ? 0x80200003 : 0)``. ``seed_load`` loads
  ``seed_value``, and zero is the lock-up seed, which is refused at start.
  ``lfsr_step`` advances the state by 16 steps at the clock edge, and
  ``lfsr_value`` is the low 16 bits of the current state, as a signed Q1.15
  entry. The state runs on across endmembers and is loaded only at start.

Orthogonalization unit.
  ``cmd_valid`` pulses with ``cmd`` and ``cmd_k``:

  ====  ========  ===========================================================
  cmd   name      work
  ====  ========  ===========================================================
  0     DIR       draw direction k from the LFSR, orthogonalize it against
                  q_0 .. q_(k-1), write it as 16-bit entries to banks 0
                  (even bands) and 1 (odd bands) at addresses 0 to 63
  1     QR        read the candidate slot, write endmember k, extend the QR
                  factors by one column, raise ``rank_err`` if r_kk is tiny
  2     FINAL     form R^-1, the pseudo-inverse rows into the banks, the
                  inverse Gram matrix and the row shifts into u_gram, raise
                  ``rank_err`` if an entry of R^-1 saturates or a row needs a
                  negative shift
  ====  ========  ===========================================================

  ``done`` pulses when the command is finished, and ``rank_err`` is valid
  with it. The Gram read port serves the active-set unit while the unit is
  idle.

Active-set unit.
  ``reload`` starts a load of the model from u_gram: W (P(P+1)/2 words) and
  the row shifts, which it forwards on ``shift_*``. It derives s and t from W
  and keeps them as master copies. ``model_ready`` is high once the load is
  done. After a pixel that took an active-set step the unit reloads W from
  u_gram and restores s and t from the master copies. It drives ``m_axis_``
  from its output FIFO.

Memories
--------

Every SRAM's read data goes straight into a register in its wrapper, beside
the macro. A read issued with its enable in cycle t has its data in that
register, and so on the wrapper's output, in cycle t+2. ``A_DLY`` and
``B_DLY`` are tied high and the BIST inputs are held inactive, because memory
BIST is outside this block. Every SRAM can be read and written through the
APB window while the engine is idle, so a host can also load a model
computed on the ground.

==========================================  ====================================  ==============================
wrapper instance                            macro                                 used by
==========================================  ====================================  ==============================
``u_ingress/u_pixbuf``                      ``RM_IHPSG13_2P_256x32_c2_bm_bist``   ingress writes, array and
                                                                                  orthogonalization unit read
``u_proj/g_lane[0..7].u_lane/u_bank``       ``RM_IHPSG13_1P_256x16_c2_bm_bist``   lanes read, orthogonalization
                                                                                  unit writes
``u_ortho/g_endm[0..1].u_endm``             ``RM_IHPSG13_1P_512x32_c2_bm_bist``   orthogonalization unit
``u_ortho/g_basis[0..1].u_basis``           ``RM_IHPSG13_1P_512x64_c2_bm_bist``   orthogonalization unit
``u_ortho/u_gram``                          ``RM_IHPSG13_1P_512x32_c2_bm_bist``   orthogonalization unit writes,
                                                                                  active-set unit reads
==========================================  ====================================  ==============================

Each wrapper holds its macro as ``u_macro``. The short names
(``u_pixbuf``, ``u_bank``, ``u_endm``, ``u_basis``, ``u_gram``) are used
below and in the floorplan.

At the slow corner the macros take 5.0 ns (256x16), 5.3 ns (two-port 256x32)
and 6.5 ns (512x32 and 512x64) from clock to data. After the 5% derate, the
0.25 ns uncertainty and a scan flop's 0.35 ns setup, about 1.07 ns of the
8.47 ns period is left for the wire and the skew between the macro's clock
pin and its read register, so the two hang on one clock leaf.

Memory layouts
--------------

========  ==============  =================================================
memory    words           content
========  ==============  =================================================
pixbuf    64*slot + m     bands 2m (15:0) and 2m+1 (31:16) of the slot's pixel
bank l    128*n + b       row n*LANES + l of the pseudo-inverse, entry b,
                          signed 16-bit; in extraction, banks 0 and 1 hold the
                          direction at 0 to 63
endm i    64*(k mod 8)+m  endmember k = 8i + (k mod 8), bands 2m (15:0) and
                          2m+1 (31:16)
basis i   64*(k mod 8)+m  q_k, entries 2m (31:0) and 2m+1 (63:32), Q1.31
gram      0 to 135        W, the inverse Gram matrix scaled by a power of two,
                          upper triangle, entry (i, j) with i <= j at
                          j(j+1)/2 + i, signed 32-bit
gram      136 to 271      R and then R^-1 in place, same packing plus 136
gram      272 to 399      MGS scratch, which keeps the residual of the last
                          DIR or QR
gram      400 to 415      rs_r for rows 0 to 15, bits 4:0
========  ==============  =================================================

The scale of W is free, because sum-to-one and every downdate are unchanged
when W, s and 1/t are multiplied by one constant. The orthogonalization unit
picks the power of two that puts the largest ``|W_ij|`` (i, j < P) in
[2^26, 2^27), so every sum of a row of W fits in 32 bits.

The vector s = W 1 and t = 1/(1^T s) are not stored. The active-set unit
derives them from W at every load, so a model that the host writes through
the window can never pair a new W with an old s.

Clocks, resets and modes
------------------------

``clk`` (8.47 ns) runs the core and ``apb_pclk`` (25.0 ns) the APB registers.
The two are asynchronous. Every signal between them is a two-flop
synchronizer, a toggle handshake or a value held stable while it is read, and
the crossing paths are bounded by one core period. ``rst_n`` resets the core
and ``apb_presetn`` the APB side. Each is synchronized into both domains, and
either alone clears both ends of every handshake. The minimum reset lengths,
what each reset does alone and the first accesses after it are given in the
Interface specification, section Resets.

The core flops are split into four scan groups, each behind its own clock
gate on ``clk`` in ``emu_clkrst``. The modes are:

===========  ============================  ===================================
mode         case analysis                 clocks
===========  ============================  ===================================
``func``     ``test_mode`` 0, ``scan_en``  every group gate open, so the whole
             0                             core runs on ``clk``, and the APB
                                           registers on ``apb_pclk``
``shift``    ``test_mode`` 1, ``scan_en``  group g gets one pulse of ``clk``
             1, ``rst_n`` 1                every four periods, one period after
                                           group g-1 (``scan_clk0`` to
                                           ``scan_clk3``, 29.5 MHz), and the
                                           APB registers on ``scan_clk0``
``capture``  ``test_mode`` 1, ``rst_n`` 1  as in ``shift``
===========  ============================  ===================================

Because no two groups clock together, the current of a shift step is spread
over four core periods. ``scan_en`` is registered on ``scan_clk3`` and that
register drives every scan enable, so the port has a whole group period to
settle. Chain c of the 16 lies mostly in group c/4 and may cross only into a
lower-numbered group through a lockup latch. The groups, the chains and the
test procedure are given in Scan, and the port timing in test modes in the
Interface specification, section Test modes.

Floorplan and power grid
------------------------

The outline is 1.4:1, wider than tall, 2,730 x 1,950 um
(``python3 flow/floorplan.py --area die``). It comes from the standard-cell
area of the first routed database, 1,797,428 um2 on run signoff-1, with 3%
more for later repair, and 860,643 um2 of macros at 53% utilization over
the core less the keep-out, with a 15 um margin. The plan's 600,000 um2 of
cells would have given 2,023 x 1,445 um. Since RTL freeze the outline is a
locked goal of sign-off. On release 1.0 (run signoff-12) utilization is
52.27%, and sign-off's own figure, which counts the whole core, reads
51.64%. The derivation is in Floorplan and power grid, section Outline.

The keep-out for the chip's process and temperature monitor is a 250 um
square centred at 40% of the die width and 35% of its height, at
(967.0, 557.5) to (1,217.0, 807.5) um on this die. It has a hard placement
blockage, routing blockages on Metal1 to Metal5 and no rows.

==================  ========================================================
region              contents
==================  ========================================================
north edge          ``u_basis[0..1]`` flush with the top, pins down
northwest           ``u_endm[0..1]`` at the west edge above the keep-out's
                    top, pins up, with the orthogonalization unit between
                    them and the basis row
northeast           ``u_gram`` under the basis row at the east edge, pins
                    down to the active-set unit and the output FIFO
east of the         the lanes, with the banks of even lanes on the south
keep-out            edge (pins up) and those of odd lanes in a row beside
                    the keep-out (pins down)
west                ``u_pixbuf`` below the keep-out, pins up to ingress and
                    the extreme tracker
south               APB registers, control and ``emu_clkrst``
==================  ========================================================

No SRAM is turned a quarter, so their Metal4 supply pins stay vertical and
the Metal5 straps cross them. Channels between macros are at least 40 um, and
60 um where a macro's pins face another macro. The array, the hottest logic,
sits beside the keep-out, where the package thermal model puts the monitor.
The band bus and the Metal5 straps go around the keep-out.

The grid has Metal1 followpins, horizontal Metal5 straps 37.8 um apart and
vertical TopMetal1 straps 50 um apart (pitches per net), and Metal5 straps
15 um apart across each SRAM. The Metal5 straps stop at the keep-out, and
the TopMetal1 straps cross it. Each supply net meets the chip's
TopMetal2 straps at five taps on TopMetal1, along the north and south edges. Signals route on
Metal2 to Metal5. The floorplan script (``flow/floorplan.py``) writes the
keep-out, the macros and the pins by query, the grid script
(``flow/pdn.tcl``) defines the grid, and the grid hook
(``flow/hooks/post_pdn.tcl``) adds the taps.
The taps and the pins as the chip sees them are given in Integration notes.

Targets
-------

The first group of targets below is measured by the sign-off command
(``signoff run signoff/emu_engine.toml``) from the locked limits. The rest
are measured by the project's own scripts.

.. list-table::
   :header-rows: 1
   :widths: 50 24 26

   * - target
     - figure
     - measured by
   * - Setup at 8.47 ns and hold, at the slow and fast corners with 5% OCV, in ``func``, ``shift`` and ``capture``
     - slack
     - ``signoff`` (slack, corners, parasitics)
   * - ``apb_pclk`` at 25.0 ns, asynchronous, with crossings bounded by one core period
     - ``max_delay_ns`` 8.47
     - ``signoff`` (crossings, constrained)
   * - Setup uncertainty 0.25 ns (core and scan groups) and 0.75 ns (APB), hold uncertainty 0.05 ns
     - SDC values
     - ``signoff`` (sdc)
   * - Port budgets of 3.4 ns (``s_axis_``), 4.2 ns (``m_axis_``), 11 ns (``apb_``) and 13.5 ns in test modes, with ``sg13g2_buf_4`` drivers and 15 fF loads
     - SDC values
     - ``signoff`` (sdc, slack)
   * - Synthesized size
     - at most 96,000 cells (1.5 x 64,000)
     - ``signoff`` (size)
   * - Signal routing on Metal5 and below, supply on TopMetal1
     - layers
     - ``signoff`` (routing, grid)
   * - Static IR drop of 2% per rail at 1.25 times the unmixing workload
     - ``ir_drop_pct`` 1.6 at the workload's own power
     - ``signoff`` (power, ir)
   * - 140 cycles a pixel at the workload
     - ``bench_pixel_cycles``
     - testbench, ``signoff`` (goals)
   * - 40 cycles an active-set step
     - ``bench_max_step_cycles``
     - testbench, ``signoff`` (goals)
   * - Outline of 2,730 x 1,950 um, fixed at RTL freeze
     - ``die_area_um2`` at most 5,323,500
     - ``signoff`` (goals)
   * - Static IR drop of 2% per rail at 1.25 times scan shift with random fill
     - 1.6% at its own power
     - ``flow/checks/shift_ir.py`` (``make shift-ir``)
   * - Utilization of 53% over the core less the keep-out
     - placed cells and macros, once the clock tree is built
     - ``flow/check_floorplan.py``
   * - Outline 1.4:1, keep-out, pin edges, taps, macro orientation, routing layers
     - placed database
     - ``flow/check_floorplan.py`` (CI, after placement)
   * - 16 chains in four groups, lengths within 5%, lockup latches only into lower groups
     - chain definition and netlist
     - ``flow/check_floorplan.py`` and ``tests/scan/run.py``
   * - No control output unknown after reset
     - four-state simulation
     - ``tests/fourstate/run.sh``
   * - Skew of 0.6 ns within ``clk`` and within each scan group
     - arrival at every sink
     - ``flow/checks/skew.py`` (``make skew``)
   * - Hold buffers under 10% of standard-cell area in all modes
     - area
     - ``flow/checks/holdbuf.py`` (``make holdbuf``)

Sign-off checks skew only at the port registers, which is why the skew
across every sink is left to a project script. The project's scripts and
the figures they gave are described in Layout checks (``flow/checks``), and
the run records give the figures of each database.
