Runs tree-10, signoff-10 and signoff-11: group clock gates, the ECO's balance and global route without repair
=============================================================================================================

Three runs, each on the synthesis and placement of run ``signoff-7``
(50b310d; signoff-8 at ba45525 took them over, with the same inputs):

- ``signoff-10``: the ECO of 0799f28 and the whole sign-off on the routed
  base database of ``signoff-8`` (``flow/eco/repair.tcl`` and ``make -o eco
  signoff NUM_CORES=8`` in a checkout of 0799f28 that held signoff-8's
  results; sign-off's parasitics of that base database were taken from the
  ``--only parasitics`` step of the same checkout, whose make was stopped
  after the SPEF files were written).
- ``tree-10``: the tree step of 0799f28 on signoff-8's placement
  (``make cts NUM_CORES=8``).
- ``signoff-11``: ``make signoff NUM_CORES=6`` at 97efaf5, a trial commit on
  top of 0799f28 without timing repair at global route, from the tree of
  tree-10.

None of them started from a clean checkout. The grid change of 1c38273
(rail stacks, ``runs/shift_ir_rail_stacks.rst``) takes effect at the
floorplan and is in none of these databases.

Group clock gates drive their trees from afar
---------------------------------------------

The ECO of signoff-8 (ba45525) read its clock arrivals on sign-off's
parasitics of the routed base database and balanced towards the latest::

    eco: clk sinks from 4.286 to 6.730 ns slow, 1.794 to 2.738 ns fast before balancing
    clock balance: 716 buffers added towards 6.730 ns at the slow corner
    worst slack max -2.75

Its slew report at the start of the same session named the cause, the
output of group 1's clock gate::

    clkbuf_0_clk_grp[1]/A                   2.51    2.84   -0.33 (VIOLATED)
    u_clkrst/g_group[1].u_gate/u_cell/GCLK    2.51    2.81   -0.30 (VIOLATED)
    u_clkrst/g_group[1].u_gate/u_cell/GCLK    0.30    0.45   -0.15 (VIOLATED)

The kit has one size of clock gate (``sg13g2_slgcp_1``). The tree builder
places a gated tree's root buffer at the centre of its sinks. On
signoff-8's routed base database the gates of groups 0 to 2 reach loads
336, 314 and 412 um away, and the flow's own extraction gives their nets
0.106, 0.372 and 0.073 pF: group 1's net carries about five times the wire
of its distance. On the tree of tree-10, before the new buffers, the gates
of groups 0 to 3 reach 1,330, 314, 412 and 263 um (group 0 drives the APB
clock mux's test input, which the tree step hangs on it).

Each clock gate whose farthest load is over 100 um away now gets an
``sg13g2_buf_16`` beside it, after the tree and in the ECO
(``clock_balance::buffer_gates``). The gate keeps the net name that the test
modes' constraints look up (``clk_grp[g]`` driven by group gate g), so the
failure of signoff-8's ECO database in shift and capture cannot come back
this way.

A probe session with the ECO's steps up to its balance, on signoff-8's base
database and sign-off's parasitics, with the balance tolerance varied:

=====================================  ==========  ============  ==========  =========
ECO probe on signoff-8's base           latest      balance       setup       hold
                                        sink slow   buffers       after       after
=====================================  ==========  ============  ==========  =========
without gate buffers (signoff-8's ECO)  6.730 ns    716           -2.75 ns
gate buffers, tolerance 0.15 ns         4.951 ns    823           -2.95 ns    -0.10 ns
gate buffers, tolerance 0.3 ns          4.951 ns    576           -2.77 ns    -0.10 ns
gate buffers, tolerance 0.45 ns         4.951 ns    731           -2.81 ns    -0.11 ns
=====================================  ==========  ============  ==========  =========

Before the balance the session reads -1.46 ns of setup and -1.47 ns of
hold in each case. The balance at any tolerance costs about 1.3 ns of
setup and mends hold; the tolerance changes little, so the ECO keeps
0.15 ns. The latest sinks are active-set multiply-accumulate registers
(``u_aset/g_mac[6].u_mac/base_held[*]``, 4.951 ns), and the earliest read
3.656 ns: on sign-off's parasitics the routed tree spreads 1.3 ns, where
the tree step's balance on the placement estimate left 0.21 ns. That gap
is the open cause behind the ECO's balance.

The path that sets the ECO's worst setup after the balance
(``u_ctrl/u_link/sel[1]`` to ``u_ortho/u_gram/u_macro/A_WEN``, -2.771 ns at
tolerance 0.3, and sign-off's worst path on signoff-8's base database at
-1.131 ns) runs through four ``sg13g2_dlygate4sd3_1`` cells from the global
route step's hold repair. Two of them drive long nets, one 0.216 pF with
1.831 ns of delay, another 0.149 pF with 1.346 ns.

Tree
----

``make cts NUM_CORES=8`` of 0799f28 on signoff-8's placement (tree-10),
against the tree of signoff-8 (ba45525) on the same placement:

======================================  ======================  ======================
placement estimate, flow constraints    signoff-8 (ba45525)     tree-10 (0799f28)
======================================  ======================  ======================
clock gates buffered                    none                    5 (groups 0 to 3 and
                                                                ``u_ortho/u_dp_gate``)
group 0's farthest gate load            (not measured)          1,330 um (the APB clock
                                                                mux's test input)
clk sinks before the first balance      3.077 to 4.385 ns slow  2.861 to 4.133 ns slow
clk after balancing                     4.333 to 4.548 ns slow  4.096 to 4.329 ns slow
                                        1.948 to 2.332 ns fast  1.864 to 2.239 ns fast
balance buffers (four passes)           1,902                   1,865
setup after the tree's repair           -0.09 ns                -0.05 ns
hold after the tree's repair            +0.05 ns                +0.05 ns
step time                               1,096 s on 12 threads   1,394 s on 8 threads
======================================  ======================  ======================

Global route without timing repair
----------------------------------

At global route the flow's ``repair_timing`` repairs setup and hold in one
command. On signoff-8 it took 7,197 s of the step's 2 hours 14 minutes and
ended at -1.018 ns of setup; its own hold view after its setup pass read
-2.512 ns on 3,087 endpoints, and its hold repair then added 2.9% of area.

A probe session on signoff-8's tree database (``4_cts``), with the flow's
global route and ``repair_design`` and then ``repair_timing -setup`` alone,
read hold before and after that setup repair::

    == before setup repair
    worst slack min -0.82
    worst slack max -1.45
    == after setup repair, same session
    worst slack min -0.82
    worst slack max -0.69

Setup alone took about an hour there. Sign-off read -0.350 ns of hold on
signoff-8's routed base database. The hold that the combined repair worked
on was not seen in any other session; which part of the command moves it
was not traced. Its delay cells are the ones on the worst setup path above.

Trial 97efaf5 sets ``SKIP_INCREMENTAL_REPAIR`` = 1, so that global route
repairs nothing and the ECO repairs against sign-off's parasitics. On the
tree of tree-10 (signoff-11, six threads) the global route step took 13.5
minutes, with no overflow (Metal2 45.0%, Metal3 42.7% used) and 8,704,080 um
of estimated wire.

signoff-10
----------

.. image:: signoff_0799f28.png

The picture is signoff-10's ECO database (``eco/6_final``), 125,809 cells
coloured by unit.

The ECO of 0799f28 on signoff-8's routed base database, with sign-off's
parasitics of that database, on eight threads (93.6 minutes, then 9 minutes
of the flow's report and GDS)::

    eco: clk sinks from 3.656 to 4.951 ns slow, 1.552 to 2.321 ns fast before balancing
    clock balance: 823 buffers added towards 4.951 ns at the slow corner
    worst slack max -2.95
    eco: clock pins over 0.14 ns slow on 4 drivers, 1 resized, 6 repeaters
    eco: test-mode hold, 355 pins under 0.08 ns, 352 delay cells
    eco: 5 nets buffered at the driver
    worst slack max 0.10
    worst slack min 0.02
    eco: 2977 nets to route again
    eco: antenna round 1, 55 violations
    eco: antenna round 3, 0 violations

The setup repair began at -3.645 ns (the Gram SRAM's ``A_WEN``) and
reached +0.09 ns in 925 passes; its unbuffer move took out 43 buffers.
Signoff-8's ECO had ended at -0.74 ns and routed 5,220 nets again.

Sign-off on the ECO database (``signoff run`` from ``make -o eco signoff
NUM_CORES=8``, 4,753 s)::

    SIGNOFF FAIL emu_engine (not signed off): 26 passed; failed: clocks; open: slack, electrical

==============================  ==========================  ==========================
item                            signoff-8 base (ba45525)    signoff-10 (0799f28 ECO)
==============================  ==========================  ==========================
setup, func slow                -1.131 ns, 235 endpoints    -0.067 ns, 3 endpoints
setup, shift and capture slow   (missed)                    +0.003 ns
hold, worst of all modes        -0.350 ns                   +0.030 ns (func fast)
output hold, recovery           -0.210 and -0.406 ns        met
slew, capacitance (slow)        33 and 27 pins              2 and 0 pins
clock slew (typical)            436 ps at 5 pins            66.6 ps worst
port register skew in clk       0.652 ns (limit 0.5)        0.129 ns
clock skew (sign-off figure)    (not recorded)              0.486 ns
latest clock arrival, slow      (not recorded)              4.959 ns (scan_clk2)
rtl, equiv, lvs, drc, ir        pass                        pass
routing, antenna                pass                        pass
power, unmixing workload        (not recorded)              79.2 mW, 43.5 mW of it clock
static IR, unmixing             (not recorded)              0.473% (5.68 mV)
==============================  ==========================  ==========================

The clocks group fails only on its pending row, which this run no longer
needs; the row is removed. The three setup endpoints are in the active-set
unit. The worst, ``u_aset/u_pivot/select[2]`` to ``u_aset/c[39]``, runs
through three ``sg13g2_buf_1`` of the placement's repair in a row (0.56 to
0.76 ns each into 62 to 109 fF) and six ``sg13g2_dlygate4sd3_1`` of the
global route step's hold repair (0.63 to 0.79 ns each). The two slew pins
are one net in ``u_aset/g_mac[4]``, 29 ps over.

The project's checks on the same database:

==================  =================================================================
check               result
==================  =================================================================
layout-check        pass; utilization 53.99% (cells 1,898,938 um2, macros 860,648 um2,
                    core less keep-out 5,111,022 um2) against 53% within 1 point
holdbuf             pass; 4.40% of standard-cell area (5,103 cells, 5,073 of them
                    ``sg13g2_dlygate4sd3_1``)
scan-sim            pass; 16 chains, 642 to 643 flops, traced in the final netlist,
                    and the exchanged-flop bad input fails as it must
shift-ir            fail; VDD 2.103% (2.629% at 1.25 times) at 1,232, 34 um, the row
                    end of ``runs/shift_ir_rail_stacks.rst``; VSS 1.477%
wells               pass; no n-well or buried-layer marker in the GDS
skew                fail; clk spreads 0.980 ns slow, 0.702 ns typical and 0.573 ns
                    fast (limit 0.6 ns), from ``u_aset/operand_shift[3]`` (4.336 ns
                    slow) to ``u_aset/g_mac[0].u_mac/product[12]`` (5.316 ns);
                    scan_clk2 holds both ends and fails the same way; scan_clk0,
                    scan_clk1 and scan_clk3 pass at every corner (worst 0.552 ns)
==================  =================================================================

The ECO's balance read clk at 4.585 to 4.958 ns after its chains, with the
nets it had changed on its own estimate. Once they were routed again and
extracted, both ends of clk lie in the active-set unit and spread 0.98 ns.
Sign-off's own clock skew figure (0.486 ns) and port register skew pass;
the project's check, over every sink, does not. The active-set unit's
registers still spread over most of the die (picture above), which is the
cause this record leaves open.

signoff-11
----------

``make signoff NUM_CORES=6`` at 97efaf5 from the tree of tree-10. The flow
of 97efaf5 is that of main's 97f98e5; the grid is still signoff-8's.

=======================================  ======================  ======================
stage                                    signoff-8 (ba45525,     signoff-11 (97efaf5,
                                         12 threads)             6 threads)
=======================================  ======================  ======================
global route                             2 h 14 min, setup       13.5 min, no repair,
                                         -1.018 ns after its     no overflow
                                         repair
detailed route                           73.6 min, 0 violations  1 h 55 min, 0 violations,
                                                                 0 antenna violations
wire after detailed route                6,953,260 um            6,787,265 um
=======================================  ======================  ======================

Its ECO, on sign-off's parasitics of its routed base database::

    worst slack max -2.40
    worst slack min -0.37
    clock gates: 0 far-reaching outputs buffered
    eco: clk sinks from 3.945 to 4.942 ns slow, 1.697 to 2.275 ns fast before balancing
    clock balance: 604 buffers added towards 4.942 ns at the slow corner
    worst slack max -2.27
    eco: test-mode hold, 512 pins under 0.08 ns, 519 delay cells
    eco: 15 nets buffered at the driver
    worst slack max 0.10
    worst slack min 0.08
    eco: 2735 nets to route again

The setup repair started at -0.539 ns on 167 endpoints and met in 25
resizes and 12 buffers (signoff-10's began at -3.645 ns). No gate needed a
buffer in the ECO, since the tree step had already placed them.

Its ECO routing then read 54 antenna violations after the first route
and 2 after the first repair round; the third round was still routing at
20:47 UTC, 2 h 10 min after the ECO began on six threads, when the session
ended and the run was stopped. Signoff-11 has no sign-off.

Stage times for a whole run of this flow, from the runs above and not
measured as one run: synthesis 4.3 minutes, floorplan 0.7 and placement
14.6 (signoff-7, 12 threads), tree 18 to 23, global route 13.5, detailed
route 74 (12 threads) to 115 (6 threads), finish 10, sign-off's parasitics
step (about 40 minutes without ``-j``), the ECO 94 (8 threads) to over 130
(6 threads), sign-off 79 (signoff-10): about six hours on 12 threads.
