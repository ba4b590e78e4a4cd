Design review
=============

The plan was reviewed before design work by working concrete cases through
it. Each row gives the failing case, its severity, what the design does
about it and the test or run that covers it. Bench runs are named as in the
testbench's test plan. A row whose cover is still open
says so.

First review of the plan
------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-01
     - P = 8 and a3 = -0.10 after sum-to-one. Rounding leaves a3 at -1 LSB
       after its removal, so it is picked again, 1/w33 saturates W and the
       pixel never finishes.
     - serious
     - An active mask of P bits. A removal writes exact zeros to a_p, s_p
       and row and column p of W, and the sign scan, the sums and the
       lone-survivor test read active entries only, so a pixel takes at
       most P-1 steps.
     - Model tests (removed index never picked again); bench runs
       ``p16`` and ``workload`` against the model.
   * - DR-02
     - A one-step pixel downdates s. The next pixel's sum-to-one uses the
       downdated s, and every later pixel is wrong. The first pixels after
       an extraction or a Gram write use the old model.
     - serious
     - Master copies of s and t are restored, and W reloaded, after any
       pixel that changed them and at every start. s and t are derived from
       W at every load. The first pixel waits for the load.
     - Bench runs ``sum_to_one`` (case ``p11``) and ``loaded`` (one-step
       pixel then no-step pixels; a start after a Gram write).
   * - DR-03
     - Clipping unconstrained abundances to Q1.15 before sum-to-one gives
       errors of 546 to 1,600 LSB. A scaled lane sum makes training pixels
       tie in the tracker.
     - serious
     - Abundances and every intermediate carry integer headroom (Q4.20 at
       the lanes); only the output packer saturates. The tracker compares
       the raw 41-bit sum.
     - Bench runs ``sum_to_one`` (bright pixels of case ``p11``) and
       ``large`` (full-scale training pixels).
   * - DR-04
     - At P = 16 the first step list leaves out the pivot column scaling,
       the second reciprocal and the second sum-to-one: 46 cycles against
       40.
     - serious
     - A 35-cycle step with the unit's own reciprocal running beside the W
       update.
     - Goal ``bench_max_step_cycles`` at most 40, from run ``p16``.
   * - DR-05
     - A chain crossing from group 0 into group 1 loses one bit, because
       group 1 samples 8.47 ns after group 0's pulse, which ends at
       4.24 ns. Timing analysis passes.
     - serious
     - Chains cross only into a lower-numbered group, through a lockup latch
       on the launching group's clock.
     - Scan shift simulation of every chain; its bad-input case with one
       crossing reversed must fail.
   * - DR-06
     - In capture, ``scan_en`` at 13.5 ns against one group reaches another
       group up to 8.47 ns later (slack about -5.6 ns). ``rst_n`` through
       the reset bypass fails recovery the same way.
     - serious
     - ``scan_en`` is registered by a non-scan flop on ``scan_clk3`` that
       drives every scan and test enable. ``rst_n`` is held inactive by
       case analysis in ``shift`` and ``capture``.
     - ``signoff run --early`` and the full run in ``shift`` and
       ``capture``; capture cycle in the scan simulation.
   * - DR-07
     - A core reset alone replays START or a window write. An APB reset
       alone makes the core replay its last request and the first window
       read returns stale data.
     - serious
     - Each reset is synchronized into the other domain and clears both
       ends of every handshake. Accesses that need the core end with
       PSLVERR while the core is in reset or its release has not crossed.
     - Bench runs ``core_reset``, ``apb_reset`` and ``both_resets``.
   * - DR-08
     - An APB reset during unmixing changes P under the running core. A
       write of P just after START is taken while the core starts.
     - serious
     - The core copies the configuration at the start handshake. The APB
       side is busy from the START write and answers configuration and
       window writes with PSLVERR until done.
     - Bench runs ``busy_access`` and ``apb_reset``.
   * - DR-09
     - ``u_pixbuf`` and ``u_gram`` turned a quarter turn put their Metal4
       supply stripes parallel to the Metal5 straps, so they never meet.
     - serious
     - No SRAM is turned; each faces its pin edge to its logic.
     - ``signoff`` macros and grid checks; the floorplan check in CI.
   * - DR-10
     - Training count 0 or a lock-up seed: no pixel beats the initial best
       and the endmember is copied from a slot never written.
     - minor
     - START is refused for P outside 1 to 16, a count of zero or a zero
       seed. A pass with no candidate ends with the rank error.
     - Bench run ``refused_rank``.
   * - DR-11
     - At P = 16 the Gram memory has no room for R^-1 beside Ginv, R and the
       scratch area.
     - minor
     - R is inverted in place. FINAL computes each pseudo-inverse row twice
       instead of keeping it in a row buffer.
     - Bench run ``p16`` against the model.
   * - DR-12
     - The SRAM read margin with a scan flop's setup is 1.07 ns, not 1.3 ns.
       At 0.6 ns of skew only 0.37 ns is left.
     - minor
     - Each SRAM's read register sits in its wrapper beside the macro, on
       the same leaf as the macro's clock pin.
     - Routed timing of every SRAM read path at the slow corner, in the run
       records (open until the first routed run).
   * - DR-13
     - The active-set unit alone exceeds 10,000 cells, so 10 lanes would
       overshoot 32,000 placed cells.
     - minor
     - Estimate raised to 10,500 cells; 8 lanes; the first synthesis
       decides.
     - Cell count by unit at the first synthesis, in ``runs/``.
   * - DR-14
     - Sign-off's ``utilisation_pct`` counts the whole core, so it reads
       51.8% where the plan's 53% is over the core less the keep-out.
     - minor
     - The project's utilization is defined over the core less the
       keep-out, and the README says which figure it compares.
     - The floorplan check in CI.

Second review of the plan
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R2-1
     - Unmixing had no end, so done either came while pixels were still in
       flight or never came, and a new extraction needed a core reset.
     - serious
     - A STOP command ends intake at a pixel boundary and drains every
       accepted pixel before done. Busy covers extraction and unmixing.
     - Bench run ``busy_access``.
   * - R2-2
     - A model loaded by the host ran with the previous row shifts and the
       previous s and t.
     - serious
     - Row shifts live in the Gram memory and are loaded at every start; s
       and t are derived from W at every load. LOAD marks a host model
       valid and any window write to a bank or to the Gram memory clears
       it.
     - Bench run ``loaded``.
   * - R2-3
     - An APB reset during a run cleared busy, so the host could write the
       Gram memory under the running orthogonalization unit or start again.
     - serious
     - The core's running state crosses as a synchronized level, and after
       an APB reset the APB side is busy until that level shows idle.
     - Bench run ``apb_reset``.
   * - R2-4
     - A core reset in mid-pixel left the imager sending the rest of a
       pixel, whose length had no defined outcome.
     - serious
     - A wrong-length pixel is discarded through its tlast and flagged; in
       training it ends extraction with an error, in unmixing it sends no
       vector.
     - Bench runs ``run_end`` (its framing part) and ``core_reset``.
   * - R2-5
     - An APB reset at the moment the core copies the configuration gives
       the core a mix of old and reset values.
     - serious
     - After a copy the core waits out the APB reset's synchronizer latency
       and discards the copy if the reset shows.
     - Bench run ``both_resets`` (reset in each cycle of the transfer).
   * - R2-6
     - The tester could not see the phase of the divided scan clocks, so a
       counter one state off shifts wrong bits while timing analysis
       passes.
     - serious
     - A ``scan_phase`` output toggles on ``scan_clk0``. The phase counter
       is reset by ``rst_n`` and its first phase is specified.
     - Scan shift simulation, which aligns to ``scan_phase`` only.
   * - R3-1
     - The active-set unit rounded each Gram word to W in a 32-bit add, so
       a word from 0x7FFFF800 up wrapped and loaded as -32768 instead of
       saturating to 32767, and a host model near full scale unmixed wrong.
     - serious
     - The rounding add is 33 bits wide (commit 0c426e5).
     - Bench run ``loaded`` with the ``stress`` case.
   * - R3-2
     - The phase counter is balanced with the leaves of the tree while the
       group gates sit at its root, so its enable reaches a group gate with
       3.5 ns less than a cycle. The decode sits beside the south pins and
       gate 2 among its group up to 1.6 mm away, and that net left the tree
       of 9f9f149 at 5.4 ns of slew and 1.7 ns short.
     - moderate
     - The tree step runs repair_design ahead of repair_timing, which
       buffers the enable nets (commit 9626dc2).
     - Run signoff-1 (test-mode setup -0.463 ns after the tree); trial
       session on the tree of 9f9f149 (+1.20 ns after repair_design).
   * - R3-3
     - The tree is balanced on the placement estimate, so the routed clock
       wires spread ``clk`` by 0.953 ns against 0.6 ns.
     - serious
     - Closed on run signoff-12: the ECO balances on sign-off's extracted
       parasitics of the routed base, and the check, reading the SPEF
       whole, gives clk 0.443 ns slow, 0.246 typical, 0.194 fast. A
       balance on global routes (9f9f149) had made it worse (1.13 ns) and
       was taken out.
     - ``make skew`` on runs signoff-1 (0.953 ns) and signoff-3 (1.073 ns).
       Those figures came from a SPEF read without its divider, which left
       the tree builder's clock nets without parasitics; read whole, the
       database of signoff-10 spreads clk by 0.510 ns
       (``runs/spef_divider.rst``), and that of signoff-12 by 0.443 ns
       (``runs/signoff_9dfb832.rst``).
   * - R3-4
     - The flow repaired to wire estimates that read long nets 1.16 to 1.20
       times short of the extraction, and sign-off's slow corner adds 12%,
       so clock-gate enables of the W register file left detailed routing
       with 2.6 ns slews and setup 1.45 ns short.
     - serious
     - Placement and global-route estimates raise the signal layers'
       capacitance 1.3 times, and the ECO repairs against sign-off's own
       parasitics. An electrical round after the ECO, on sign-off's
       extraction of the ECO database, mends the nets that the ECO's
       rerouting takes over a limit.
     - Net-by-net comparison on the routed database of signoff-1; ECO trial
       on that database (setup -0.005 ns). Run signoff-12 left one pin at
       303.4 fF against 300; on run signoff-13 the round sized its driver
       up and sign-off's electrical check passed 28 of 28 items
       (``runs/signoff_2982301.rst``).
   * - R3-5
     - Where the Metal5 straps crossed TopMetal1, the rail stack's row of
       TopVia1 cuts merged with the strap's own middle row into 3.78 um
       bars, which breaks the cut size and spacing rules.
     - serious
     - The strap's own cuts are two rows 1.68 um apart, clear of the stack.
     - Sign-off DRC on signoff-1 (4,534 markers); cut check on the rebuilt
       grid (none).
   * - R3-6
     - The flow's setup repair after the tree strung 299 single rebuffer
       cells into chains, 55 of them in series on the worst func path of
       the tree of 8850f6d, which read -2.192 ns at the slow corner with one
       corner a session while the flow's own session of both corners read
       -1.107 ns. The resizer's remove_buffers took out only 10 of them.
     - serious
     - The setup repair runs without the buffer move, whose repeats on a
       driver at its largest size build the chains (commit 50b310d, run
       record ``rebuffer_chains.rst``). The odb bypass of chains longer
       than four (commits bbec045 to a540019) stays behind each repair as
       a guard.
     - Trial session on the tree of 8850f6d (-0.424 ns after the bypass);
       the tree of run signoff-3 (func slow -0.384 ns); the tree of run
       signoff-7, where the guard found no chained cell (369 on
       signoff-6).
   * - R3-7
     - At each tap point the VDD and VSS tap straps are neighbours 25 um
       apart, and widened to 24 um each they left 1 um between them against
       the 1.64 um of TM1.b (50 markers on signoff-3).
     - serious
     - Tap straps 22 um wide with a 24 x 10 um tap piece (commit 15c8d15).
     - The kit's TopMetal1 table on the rebuilt floorplan grid (none);
       run signoff-6 for the routed GDS.
   * - R3-8
     - Rows end 2.0 to 2.5 um from an SRAM's side, inside the SRAM grid's
       2 um halo, so a TopMetal1 strap over a row end got a rail stack and a
       stretched macro strap whose cuts merged into TopVia1 bars (46 TV1.a
       and 63 TV1.b markers on signoff-3).
     - serious
     - SRAM grid side halo 3 um and its cuts in the spread grid's two-row
       pattern (commit 15c8d15).
     - The kit's TopVia1 table on the rebuilt floorplan grid (none); run
       signoff-6 for the routed GDS.
   * - R3-9
     - Synthesis recoded the core sequencer's state into ten one-hot flops
       and shared six address flops between the basis and pixel-buffer
       reads, so the comparison of the netlist with the RTL found no
       partner for them and its random runs diverged through most of the
       design (9,424 of 9,576 registers on signoff-3).
     - moderate
     - Synthesis keeps state encodings and a flop of its own for every
       register on a module output (commit 65beba6).
     - The rtl check on the synthesized and placed databases of 65beba6
       (no difference); run signoff-6 for the routed netlist.
   * - R3-10
     - The tree builder's branch points of a group that spans the die are
       matched to leaf clusters up to 1.1 mm away, and with obstruction
       awareness it adds 0.4 ns of insertion, so the balancing chains
       carried about 1,450 buffers to reach 5.7 ns.
     - moderate
     - Trunk buffers 200 um apart and no obstruction awareness (commit
       94b88e8); the long connections remain open.
     - Stock-tree trials on the placement of cac91f7; the tree of run
       signoff-5 (func slow +0.507 ns with one corner a session).

Review of the clock structure of release 1.2
--------------------------------------------

The clock structure (Floorplan and power grid, section Clock structure) was
reviewed before it entered the release flow, on the tree trial r9 and the
flow run c3 of the same structure on the placement of 2982301 (record
Clock structure trials on the placement of 2982301). Mode behaviour of
the gate copies, the test-mode clocks on every copy (11, 15, 13 and 10
outputs for ``scan_clk0`` to ``scan_clk3``), the lockup latches (on the
same leaf as their launching flops, 0.19 to 0.37 ns of hold in shift at the
fast corner), the port registers (within 0.15 ns of the mean), the APB
registers in test mode (3.046 ns against group 0's 3.121 ns) and the
keep-out showed no fault. Shift IR and equivalence with copied gates were
not run in the review.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - CS-1
     - Tree cells whose point falls on an SRAM are legalized one by one to
       the nearer side, so one path crosses the macro several times. The
       clock of lane 3's bank ran through six buffers alternately below and
       above it (c3), four nets of 140 to 149 um got 497 to 1,282 um of
       global routes, and the bank's clock pin moved from 3.133 ns on the
       placement estimate to 3.738 ns on the global routes, 0.45 to 0.63 ns
       after its capture registers.
     - serious
     - Before legalization a point on an SRAM or in the keep-out moves to
       the edge that is nearest to the loads it serves
       (``regional_tree::clear_point``).
     - Trial r13 and flow run c6 (record Clock structure in the flow):
       skew and SRAM figures on the global routes.
   * - CS-2
     - An SRAM's capture registers are split like any other sink, so on c3
       they sit on 3 to 10 leaves, and five clock pins share a leaf with
       none of them. The 0.2 ns of the plan holds on the placement estimate
       by 5 ps at ``u_endm[0]`` and fails on the global routes (0.221 ns
       there, 0.26 ns at the pixel buffer on c5). Release 1.1 missed it too
       (``u_bank[6]``, 0.58 ns on its global routes). The skew check only
       reports this figure.
     - moderate
     - Open. The pin and up to seven capture registers belong on one leaf
       built by the structure script where both are in the same tier net;
       where the clock pin and the registers sit behind different gates
       the balance must hold them together. On the release run's placement
       at 2edad46 the upper lane banks' pins were 0.27 to 0.47 ns from
       their capture registers at global route, behind a tap that stood
       across the lane bank row from its branch; with the tap beside its
       branch (trial t1) every SRAM pin was within 0.2 ns on that reading,
       not yet routed in detail. In release 1.2 (run signoff-16) the skew
       check on sign-off's parasitics reports 20 readings over its modes
       and corners of an SRAM pin 0.213 to 0.318 ns from its capture
       registers, and every SRAM read path meets setup at the slow corner.
     - Routed timing of every SRAM read path at the slow corner in the
       release run (signoff-16: setup +0.026 ns at worst over all paths);
       the SRAM figure of the skew check on its parasitics; the skew check
       at global route of t1 (``runs/tap_placement.rst``).
   * - CS-3
     - Regions and leaf points used the macro's centre, up to 96 um from
       its clock pin, so ``u_endm[0]`` and ``u_endm[1]`` hung on the tree
       of the keep-out's region, their leaves 405 and 461 um from the pins.
     - moderate
     - Sinks are placed by their pins (``regional_tree::pin_point``,
       trial r11).
     - Trials r11 and later; flow runs c5 and c6.
   * - CS-4
     - The H-tree's root point lies on ``u_endm[1]`` and its west branch on
       ``u_endm[0]`` (r9), and the trunk's vertical leg crosses
       ``u_bank[1]`` and ``u_endm[1]``, whose LEF blocks Metal4.
     - minor
     - Branch points and repeaters move off macros like every tree cell
       (CS-1). The trunk column is not yet chosen clear of macros: moving
       the root below the endmember row (c11) and running upright legs in
       the channels between macros (c10) made the routes longer, and a
       trunk searched clear of the macro rows (s2, ``flow/cts/trunk_path.tcl``)
       took 0.17 ns off the root's arrival at global route but is not in
       the flow.
     - Global-route length of the trunk and H-tree nets against their
       straight length (runs c8 to c11, s1, s2); the record of the release
       run.
   * - CS-5
     - A local net of region (2, 1) with loads on both sides of the upper
       lane bank row routed round the row (1,953 um for loads within
       316 um), which the tree step's placement estimate did not see; its
       registers came up to 0.57 ns after the median once routed (c6), and
       the ECO's balance then added 493 buffers.
     - major
     - Zones: gate copies, parts and local trees drawn on one side of a
       macro row that cuts a region (c8).
     - c8 routed and extracted before the ECO: ``clk`` 0.490, 0.362 and
       0.259 ns, every shift group within 0.500 ns; the ECO's balance on c8
       added 2 buffers.
   * - CS-6
     - The layout check and the chain tracer took a register's scan group
       from exactly four group gates, and stopped on the regional tree's
       copies (seen in the rehearsal on c6).
     - major
     - A group may have several gates, found by ``g_group[g]`` in the
       name; the new item "group clock gates" fails when the copies of one
       group take different enables.
     - ``tests/floorplan/bad_inputs.py`` case ``copy_on_other_enable``
       (fails as it must on c8's tree step); layout check, chains and scan
       simulation pass on the rehearsal's database.

Review of the sum-to-one mend
-----------------------------

The active-set unit lost sum-to-one on ill-conditioned models and bright
pixels, and its mend changes the unit's arithmetic, so the mend was
reviewed in the same way, on the bit-exact model.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - SM-1
     - A host model of P = 11 at condition 246 and a pixel that needs
       nine steps: the downdated 16-bit W and 24-bit s drift, 1^T s falls
       to -32 at the last step, its reciprocal is zero and the vector sums
       to 54,704. Where 1^T s stays positive but small, the shift along s
       would be negative and is clamped to zero.
     - serious
     - Sum-to-one takes the Euclidean form, the correction spread evenly
       over the active entries, when t = 0 or D < -14 (Unmixing,
       Sum-to-one).
     - Unit bench runs ``sum9``, ``sum10``, ``sum11``, ``sum14``;
       top-level run ``sum_to_one``; ``tests/sum_sweep.py``.
   * - SM-2
     - The first form of the mend also took the Euclidean form where a
       correction could reach the range of a (b > 0 and D < -7). On the
       workload's model a pixel 3.5 times the mean endmember, which
       fully constrained least squares gives as one endmember at
       0x7FFF, came out spread over all eight entries.
     - serious
     - That clause is dropped. A pass that saturates a leaves a negative
       entry at -2^23, so a step always follows it, and on the sweeps
       none was a pixel's last.
     - Unit bench run ``bright``; ``tests/review/sum_faults.py`` (in
       ``pytest``); ``tests/sum_sweep.py --bright``.
   * - SM-3
     - Both forms leave a fraction of their correction, so the error
       grows with 1^T a - 1: a P = 2 host model at condition 1.9 and a
       pixel of 8.125 times a mixture summed 27 LSB over, before the mend
       and after its first form, besides the rounding of the P words.
     - moderate
     - The packer adds 32768 minus the sum of the words to the largest
       active word, so every vector sums to exactly 32768, or 32767 where
       that word would pass 0x7FFF (Unmixing, Output).
     - Unit bench runs ``bright`` and ``edges``; the top-level bench's
       sum check on every vector.
   * - SM-4
     - The Error budget said that the product error of sum-to-one is a
       fraction of an output LSB and that either form leaves at most
       2^-14 of its correction; the P = 2 case above left 2^-13.1.
     - minor
     - Error budget rewritten from the measured figures.
     - ``tests/review/sum_faults.py``.
