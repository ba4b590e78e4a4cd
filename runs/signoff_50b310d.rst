Runs signoff-7 to signoff-9 and the tree trial of bb36ebe
=========================================================

Run signoff-7 was ``make signoff NUM_CORES=12`` on a clean checkout of
50b310d. That commit splits clock nets over the fanout limit after the tree
and runs every setup repair, the tree's, global route's and the ECO's,
without the buffer move (``SETUP_MOVE_SEQUENCE``). The run was stopped in
the global-route step's hold repair, because the setup repair there had
left -1.682 ns. The tree trial (tree-8) then ran the tree step of bb36ebe on
signoff-7's placement, on four threads.

.. image:: signoff_50b310d.png

The picture is the tree database (``4_cts``) of signoff-7.

Stage times of signoff-7 on 12 threads: synthesis 4.3 minutes, floorplan
0.7, placement 14.6 (global placement 11.7), tree 24.2, of which the hook
took 23.1.

Tree
----

The fanout split found the nine nets that the tree builder leaves with
more than 8 loads::

    clock fanout: clknet_0_apb_clk drove 32 pins, now 4 buffers of sg13g2_buf_16
    clock fanout: 9 nets over 8 loads split with 20 buffers

Without the buffer move the tree's repair built no chain, and took 130 s
in place of about 1,735 s on the tree of cac91f7::

    rebuffer chains: 0 of 0 cells in chains longer than 4 taken out
    worst slack max -0.25

A probe on the tree database at the typical corner (placement estimate,
every register and macro clock pin) found four pins over the 150 ps that
sign-off allows, all on sinks 0.6 to 1.0 mm from the buffer that drives
them::

    0.275716 {u_ortho/u_gram/rdata[17]$_DFF_P_/CLK}
    0.196324 {u_ortho/u_gram/rdata[7]$_DFF_P_/CLK}

The Gram read registers beside their SRAM hang on a leaf of group 1 at
(1987, 1013) um. The balancing chain in front of them sits at that leaf, as
the balancing places every chain, so its last buffer drives the whole
1.0 mm wire. The tree of bb36ebe therefore gives register and macro pins
more than 400 um from their driver repeaters at most 400 um apart (32
buffers on 12 nets in the trial).

Global route
------------

Setup repair at global route (flow constraints, both corners in one
session, global-route parasitics):

=================================  =====================  =====================
item                               signoff-5 (94b88e8)    signoff-7 (50b310d)
=================================  =====================  =====================
moves                              with the buffer move   without it
setup before the repair            -1.345 ns, 962 pins    -2.024 ns, 1,306 pins
setup after the repair             -0.106 ns, 20 pins     -1.682 ns, 587 pins
=================================  =====================  =====================

The global-route estimate sees the wires, so a chain of stacked buffers
cannot hide there, and the paths into ``u_aset/mu`` need buffers on long
wires that resizing alone cannot replace. From bb36ebe on, only the tree's
repair leaves the buffer move out, and global route and the ECO keep it,
with the odb bypass of chains behind them as before.

Tree trial of bb36ebe
---------------------

One corner a session, func, slow corner, placement estimate
(``flow/report_timing.tcl``), and the clock pin probe at typical:

==============================  ======================  ======================
item                            signoff-7 (50b310d)     tree-8 (bb36ebe)
==============================  ======================  ======================
func setup                      +0.321 ns               +0.306 ns
func hold                       -0.010 ns               -0.027 ns
clk arrivals, slow              4.607 to 4.975 ns       4.331 to 4.541 ns
flow session after the hook     -0.25 ns                -0.09 ns
test-mode hold pins, cells      120, 121                85, 79
clock pins over 150 ps typical  4 (worst 276 ps)        0 (worst 146 ps)
cells, cell area                119,030, 1,776,768 um2  119,213, 1,781,293 um2
tree step                       24.2 min (12 threads)   21.0 min (4 threads)
==============================  ======================  ======================

The repeaters serve the latest sinks, so the balanced spread of ``clk``
fell from 0.368 to 0.210 ns. Two SRAM clock pins stay near the limit,
basis 1's ``A_CLK`` at 146 ps typical and 207 ps slow behind an
``sg13g2_buf_4``. The far-sink test measures from a cell's origin, and an
SRAM's clock pin lies up to 400 um from it, so those two were not seen.
The ECO of eb6447d sizes up the driver of every clock pin over 140 ps at
the slow corner, or adds a repeater. On this tree that step left no pin
over (a trial session with the placement estimate).

Global route of signoff-8
-------------------------

Run signoff-8 was ``make signoff NUM_CORES=12`` at ba45525, with the
synthesis, floorplan and placement of signoff-7 taken over (their inputs
are the same file for file). Its tree matched the trial line for line.
At global route the setup repair (with the buffer move again) ended at
-1.018 ns, and removed 73 buffers on the way::

    final |      73 |    1398 |      695 |      0 |   284 |    +0.5% |   -1.018 |      -35.8 |     -175.3 |    520 | u_aset/u_wfile/...
    [INFO RSZ-0046] Found 3087 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% |  -2.512 | -903.791 | u_proj/g_lane[1].u_lane/u_bank/u_macro/A_DIN[4]

A probe session on the same tree database, global-routed with the flow's
layer settings and timed on the global routes before any repair, read
-0.296 ns of hold at that pin (``u_ctrl/u_link/core_rdata[4]`` into the
lane 1 bank's ``A_DIN[4]``) and -0.157 ns at ``u_proj/beat_delay1[16]``. A
second probe that loads the design as the flow's global-route step does
and runs its ``repair_design`` with the incremental route read -0.82 ns as
the worst hold of the block, before and after ``repair_design`` alike.

We took the 73 removed buffers for the tree step's hold buffers, since the
repair's ``unbuffer`` move checks setup only, and run signoff-9 (44fd6d5)
repeated global route on signoff-8's tree with ``SKIP_BUFFER_REMOVAL``. Its
setup repair removed nothing and ended at -1.027 ns, and its hold repair
started at exactly -2.512 ns and -903.791 ns of TNS, as on signoff-8. The
removals were therefore not the cause, signoff-9 was stopped, and the
setting was taken out again (f6ffee4). A third probe ran the resizer's own hold
repair right after ``repair_design`` and the incremental route: it
started at -0.823 ns on 1,210 endpoints (TNS -146.0 ns). So the setup
repair itself takes hold from there to -2.512 ns on 3,087 endpoints, with
or without buffer removal, and the same in both runs. Which of its moves
does that (it resized about 1,400 cells up and inserted about 690 buffers)
is not found. On signoff-5 the
same repair started at -0.688 ns, and sign-off then read +0.002 ns on the
ECO database, so the flow's global-route hold figure is not sign-off's.

signoff-8's repair at global route took 7,197 s, setup and hold
together, and its hold part ended at -0.141 ns (``u_aset/c[21]``, +2.9% of
area). The bypass behind it took out 167 rebuffer cells in chains, which
the buffer move builds here too. Global route took 2 hours 14 minutes in
all, and the run went on to detailed routing.

Detailed routing of signoff-8
-----------------------------

Detailed routing took 73.6 minutes on 12 threads: 2,493 s for the first
route to 0 violations, then antenna repair and routing again (45, then 3,
then 0 antenna violations). It left 6,953,260 um of wire, no routing
violation and no antenna violation, and finishing took 9.6 minutes.

.. image:: signoff_ba45525.png

The picture is signoff-8's routed and filled base database (``6_final``).
Its ECO (``make eco`` of ba45525) and, beside it, ``signoff run`` with the
project's checks on the base database (their own ``--out`` and logs) were
started at 10:47 on the day of the run.

Sign-off of signoff-8's base database
-------------------------------------

``signoff run signoff/emu_engine.toml -D work=build/flow -D variant=base``
with its own ``--out``, on the routed base database before the ECO, beside
the ECO::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 28 s
    PASS  structure    7 of 7 items passed, 74 s
    PASS  bench        16 of 16 items passed, 579 s
    PASS  coverage     6 of 6 items passed, 685 s
    PASS  placement    3 of 3 items passed, 718 s
    PASS  antenna      1 of 1 items passed, 1300 s
    PASS  crossings    12 of 12 items passed, 1368 s
    PASS  equiv        6 of 6 items passed, 2188 s
    PASS  gatesim      24 of 24 items passed, 2216 s
    PASS  mutants      2 of 2 items passed, 2254 s
    PASS  power        4 of 4 items passed, 2390 s
    PASS  grid         7 of 7 items passed, 2711 s
    FAIL  rtl          7 of 8 items passed, 2768 s
    PASS  ir           2 of 2 items passed, 2879 s
    PASS  macros       19 of 19 items passed, 2888 s
    PASS  lvs          13 of 13 items passed, 3158 s
    PASS  parasitics   3 of 3 items passed, 3174 s
    OPEN  electrical   16 of 28 items passed, 3176 s
    FAIL  slack        33 of 51 items passed, 3184 s
    PASS  corners      15 of 15 items passed, 3188 s
    FAIL  drc          3 of 4 items passed, 3429 s
    PASS  exceptions   3 of 3 items passed, 4291 s
    PASS  constrained  26 of 26 items passed, 4292 s
    OPEN  clocks       32 of 36 items passed, 4292 s
    PASS  sdc          33 of 33 items passed, 4293 s
    PASS  routing      6 of 6 items passed, 4967 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    FAIL  record       12 of 17 items passed, 0 s
    SIGNOFF FAIL emu_engine (not signed off): 24 passed; failed: rtl, drc, slack, record; open

The rtl and drc items fail only on their pending rows ("nothing fails under
the pending row"), so the synthesis of 65beba6 and the grid of 15c8d15 are
clean on a routed database, and both rows go. Fanout passes. The project's
layout-check and holdbuf checks pass; shift IR fails at VDD 2.100% (limit
1.6%). Scan simulation, wells and skew had not ended when this record was
written.

The make signoff of signoff-8 on its ECO database
--------------------------------------------------

The ECO read -2.75 ns of setup before its repair and -0.74 ns after it, in
its own session with sign-off's parasitics (hold +0.08 ns), and routed
5,220 nets again with three antenna rounds (134, 6, 0). Sign-off on the
ECO database then ended SIGNOFF FAIL with its timing unrun::

    OPEN  clocks       error run: openroad exited with 1: Error: flow/constraints/test_clocks.tcl:7:
                       clk_grp[1] is not driven by one group clock gate

The ECO's step that puts a strong buffer after the driver of a net left
over the slew or capacitance limit had taken group 1's clock gate output
(364.6 fF at the fast corner on the base database). The net named
``clk_grp[1]`` was then driven by ``eco_drive50407``, and the shift and
capture constraints, which find each group's clock at its gate, stopped.
The same error stopped skew and shift IR in those modes. The step now
leaves clock nets to the clock steps (commit after ba45525, not yet run).
On the ECO database lock to lvs otherwise passed, rtl and drc again only
on their removed rows, scan simulation, wells and holdbuf pass, and the
floorplan check fails on utilization (54.32% against 53% within 1 point, after the ECO added cells).

Not checked
-----------

Hold on the tree was read in the func mode only. The clock pin probe used
the placement estimate, not extracted parasitics. The flow's signoff-7
global route ran with 0 overflow (Metal2 44.8%, Metal3 42.6%). Its
detailed routing did not run.
