Release run at 2edad46: stopped in the ECO's setup repair
=========================================================

``make signoff NUM_CORES=12`` in a new checkout of 2edad46 beside the
locked limits, with an empty build folder, started at 19:44 UTC. It is the
first layout of the three RTL mends (sum-to-one, the row layout at 9 and
10 lanes, STATUS at the end of a run) with release 1.2's flow. The base
flow routed clean, but ``clk`` came out spread by about 1 ns, the ECO's
balance then took 584 buffers, and setup after its first repair round was
-1.297 ns. The run was stopped at 22:41 UTC during the second round, with
no prospect of closure in that round and no time left in the session for
the rest of the chain; sign-off did not run. Nothing of this run is
signed off.

Base flow
---------

=============================  ============  ============
stage                          this run      reh (10)
=============================  ============  ============
synthesis                      2 min 57 s    1 min 45 s
placement                      about 12 min  about 9 min
clock tree                     18 min 46 s   11 min 7 s
global route (no repair)       8 min 27 s    6 min 7 s
detailed route                 46 min 21 s   43 min 4 s
report and GDS                 about 9 min   -
base flow in all, to GDS       1 h 38 min    1 h 20 min
sign-off parasitics for ECO    28 min        about 26 min
=============================  ============  ============

Global route used 31.02% of the resources with no overflow. Detailed
routing ended clean. The routed base holds 123,441 cells (picture).

The tree step's balance read ``clk`` from 2.892 to 3.178 ns slow on the
placement estimate, as in reh. At global route, the project's skew check
on the calibrated estimate failed in 11 of 15 lines (``clk`` 0.968, 0.772
and 0.642 ns at slow, typical and fast; ``scan_clk0`` to 3 up to 0.908 ns
slow), with every sink after 3.7 ns behind the tap of one region:
``runs/tap_placement.rst`` gives the cause (the tap across the lane bank
row from its H-tree branch) and the fix, which the flow now carries.

ECO
---

Sign-off's extraction of the routed base confirmed the late region::

    eco: clk sinks from 3.209 to 4.242 ns slow, 1.515 to 2.149 ns fast before balancing
    eco: late sink u_aset/g_mac\[2\].u_mac/operand_data\[11\]$_DFF_P_/CLK 4.242 ns slow
    clock balance: 584 buffers added towards 4.242 ns at the slow corner
    eco: test-mode hold, 314 pins under 0.08 ns, 403 delay cells
    eco: 105 pins over 80% of a slew or capacitance limit, 79 nets buffered at the driver
    [INFO RSZ-0094] Found 384 endpoints with setup violations.
           0* | ... |   -1.851 |      -31.1 |     -150.5 |    384 | u_aset/u_wfile/g_unit\[1\].u_gate_body/u_cell/GATE
        final |       5 |     138 |      664 |      0 |    27 |    +0.2% |   -1.297 |      -12.7 |     -135.5 |    305 | u_aset/u_wfile/diagonal_entry\[208\]$_DFF_P_/D
    [WARNING RSZ-0062] Unable to repair all setup violations.

==================================  ===============  ===============
ECO figure                          reh              this run
==================================  ===============  ===============
``clk`` before balancing, slow      2.942 to 3.409   3.209 to 4.242
                                    ns               ns
balance buffers                     2                584
test-mode hold: pins, delay cells   158, 167         314, 403
setup before repair                 53 endpoints     -1.851 ns, 384
                                                     endpoints
setup after the first round         +0.10 ns         -1.297 ns, 305
                                                     endpoints
==================================  ===============  ===============

The worst endpoint before repair is the enable of a W-file clock gate.
A diagnostic session ran the ECO script of 2edad46 on this run's routed
base up to its setup repair (balance, clock pin slew, test-mode hold, slew
and capacitance) and reported that path against the routed base with the
same constraints and both corners loaded (slow corner shown)::

    routed base                              after the ECO's steps before its repair
    clock_tree_branch_13/X       1.705        clock_tree_branch_13/X        1.699
                                              eco_clock_balance_1/X .. _4/X  2.188
    u_aset/state[3]$_DFF_PN0_/CLK 3.759       u_aset/state[3]$_DFF_PN0_/CLK  4.175
    u_aset/_34210_/Y             8.336        u_aset/_34210_/Y              8.753
    fanout46066/X (buf_8)        8.801        fanout46066/X (buf_8)         9.218
    load_slew46067/X (buf_8)     9.052        load_slew46067/X (buf_8)      9.416
                                              fanout46710/X (buf_2)        10.124
    wire46065/X (buf_8)          9.558        wire46065/X (buf_8)          11.356
                                              fanout46704/X (buf_1)        11.884
                                              fanout46702/X (buf_1)        12.623
    .../g_unit[1].u_gate_body/u_cell/GATE     .../g_unit[1].u_gate_body/u_cell/GATE
                                 9.710                                     12.664
    slack                       +1.063        slack                        -1.851

Two steps cost it the 2.9 ns. The balance put a chain of four buffers
(0.49 ns) below an H-tree branch, which delayed the launching register by
0.42 ns more than the gate, whose clock passes another branch. The ECO's
slew and capacitance step (``repair_design`` at a 20% margin, which is not
driven by timing) found the enable's net, which fans out to the gate's
copies in several regions, over 80% of a limit and split it with an
``sg13g2_buf_2`` and two ``sg13g2_buf_1``, adding 2.5 ns to the data path;
``repair_timing`` then could not take them out again. The test-mode hold
step put no cell on this path. The balance delays every branch more than
0.45 ns before the latest sink to about 0.22 ns before it, so with the
latest at 4.242 ns every branch before 3.79 ns was delayed to about 4.02
ns, by up to 0.81 ns (the median sink was at 3.436 ns at global route).
The ECO's design assumes a routed spread near the tree step's (reh: 0.467
ns before balancing); this run had 1.033 ns. On reh the slew and
capacitance step found 65 pins over 80% of a limit, here 105.

Function checks on the routed base
----------------------------------

``signoff run -j 3 --only equiv,size,structure,rtl -D variant=base`` on
this run's routed base (the synthesized and routed netlist of the three
mends), after the run was stopped. The other function checks (bench,
coverage, mutants) and the four-state run ran in the local CI run at
1ac7c9c (README, CI time), not on this netlist's run.

::

    PASS  size         2 of 2 items passed, 25 s
    PASS  structure    7 of 7 items passed, 48 s
    PASS  equiv        6 of 6 items passed, 150 s
    PASS  rtl          7 of 7 items passed, 578 s
    SIGNOFF PARTIAL emu_engine (not signed off): 4 passed; not run: lock, design, ...

- size: 95,524 logic cells, buffers and ties aside, against at most
  96,000 (101,825 synthesized, 10,666 registers); release 1.1 had 90,533.
  The mends took 4,991 of the 5,467 cells that the limit left.
- rtl: 71 of 71 outputs and 10,618 of 10,656 registers' next states proved
  equal to the RTL; 38 of 34,005 compare points (the packer fill's
  ``u_aset.tally_total`` among them) rest on 64 random runs of 20,000
  cycles with no difference, so it is not a full proof there.
- equiv (6 items, compared with scan_en = 0 and test_mode = 0) and
  structure (7 items, 3 listed latches) passed.

Picture
-------

``runs/signoff_2edad46.png``: the routed base before the ECO, cells
coloured by unit.

Not done in this run
--------------------

- The ECO's end, the electrical round, sign-off, the project's checks on a
  final database and ``make views``.
- A release run of the head, whose flow places the tap beside its branch:
  its tree step and global route were judged in trial t1
  (``runs/tap_placement.rst``), and its detailed route, ECO and sign-off
  are not yet run.
