Setup of the mends' layout: the W file's paths
===============================================

The ECO of trial t1 (``runs/tap_placement.rst``) ended every repair round
with setup 0.9 ns short at the W file's ring registers
(``u_aset/u_wfile/g_column[*].candidate[*]``). This record gives what those
paths are made of, why the mends' placement misses where release 1.1's
met, and what each remedy tried in this session gave. Timing is the slow
corner in the flow's ``func`` constraints, read in sessions of their own on
the named database; "tree step" is the tree step's database (``4_cts``) on
the placement estimate, "placement" the legal placement (``3_place``) on
the placement estimate with ideal clocks.

The paths
---------

The worst endpoints are the same family at every stage: from a
multiply-accumulate unit's result stage (``u_aset/g_mac[*].u_mac``, the
subtraction of the shifted product from the base and its saturation) to
the W file's ring registers (the narrow result) and to the abundance and
scale registers ``a``, ``s`` and ``v`` (the wide result).

===============================  ==========  ============  ==================
database                         worst       violating     of them in the
                                 setup       endpoints     W file, v, a
===============================  ==========  ============  ==================
release run's placement          -0.93 ns    206           156, 45 in u_aset
release run's tree step          -0.775 ns   175           149, 24, 2
reh's tree step (release 1.1)    +0.029 ns   0             -
t1's routed base, sign-off's     -3.78 ns    -             -
extraction (before the ECO)
===============================  ==========  ============  ==================

On the tree step the path from ``g_mac[3].u_mac/scaled[1]`` to
``g_column[10].candidate[201]`` spends 3.7 ns in the subtraction's carry
chain, whose cells are strung from (1,154, 1,130) to (1,610, 1,009) um,
1.0 ns in one ``sg13g2_o21ai_1`` of the saturation test driving 0.082 pF,
and 0.8 ns in three buffers that carry the result 850 um west to the ring
registers at (700, 1,140) um. Unplaced (``tests/aset/timing.sh``, the
flow's mapping, ideal clocks) the ring registers' worst slack is +2.97 ns,
so about 3.7 ns of the path's time at the tree step is wire, buffering and
clock. On t1's routed base the worst path is electrical: the result
stage's ``scaled_over`` register drives 0.464 pF and a ``sg13g2_nand2_1``
0.608 pF at 5.9 ns of slew, on a net from (1,239, 669) um south of the
upper lane bank row to loads at y 1,062 to 1,070 um north of it; the
placement estimate drew that net straight across the SRAM row.

Cell centres on the release run's placement (identical, bit for bit, to
the head's placement: the placement inputs did not change since 2edad46)::

    u_aset/u_wfile        16,724 cells   (993, 1,309) um
    u_aset/v[], c[]          512, 512    (1,195, 1,119), (1,150, 1,246)
    u_aset/a[], s[]          768, 768    (2,280, 1,036), (1,934, 1,087)
    u_aset/u_pivot         2,248         (2,462, 1,098)
    rest of u_aset        19,476         (2,005, 1,109)
    g_mac[0..7].u_mac     about 2,540 each, from (753, 908) to (2,014, 694)

The W file stands 1,000 um west of the rest of the active-set unit and
north of the endmember SRAMs (x 655 to 1,529, y 848 to 1,039 um), while
five of the eight units sit south of the upper lane bank row (y 688 to
807 um): each unit's narrow result runs west and north round the SRAMs,
its wide result east, and its carry chain between them. On reh the same
layout met by 0.03 ns at the tree step; the mends added about 5,000 cells
to the unit, and the placement moved the W file about 200 um and several
units 300 to 800 um west.

Remedies tried
--------------

- Setup repair with the buffer move on the release run's tree step
  (placement estimate, four threads): -0.775 to -0.376 ns, then 20 more
  buffers with no gain. Not taken: it stalls, and the tree step keeps the
  move out for the chains that it strings (``runs/rebuffer_chains.rst``).
- ``repair_design`` on t1's global routes, in the detailed-route step's
  session: -3.86 to -1.57 ns on the estimate, 179 buffers, 34 cells
  resized, 111 s. Taken (``flow/hooks/pre_detail_route.tcl``, fdf01d0).
- The same in the global-route step's hook: stopped with EST-0104 after
  the antenna repair there.
- Setup repair on t1's global routes after that: -1.58 to -0.971 ns, then
  stopped with GRT-0229 in its incremental route.
- The ECO of 556d7ff on t1's routed base (six threads): -0.979 ns after
  the first round, as in t1's own log; stopped in the second round.
- The subtraction split at bit 16, so that the narrow result waits for a
  borrow out of 16 bits, in two forms: bit for bit the old unit (yosys
  equivalence, 1,175 of 1,175 matches proved), but 2,398 to 2,596 cells a
  unit, and the size check read 96,193 and 96,764 cells of at most 96,000.
  Not taken.
- ``-timing_driven_net_weight_max 5`` in global placement: the placement
  came out bit for bit the release run's, since the first timing-driven
  pass saw no negative slack. Not taken.
- ``PLACE_DENSITY`` 0.70 (three threads): placement -0.81 ns and -88.5 ns
  TNS, against the release run's -0.93 and -78.8 ns. Not taken.
- f1, the W file in an exclusive fence at x 1,560 to 2,280 and y 830 to
  1,480 um (three threads): on the placement the W file's paths read
  -0.16 ns, but the rest of the unit -1.81 ns and TNS -551 ns; the units
  moved round the fence. Not taken.
- f2, the W file and the eight units in one fence at x 1,540 to 2,290 and
  y 820 to 1,720 um: 179 cells could not be legalized; after resizing
  -2.94 ns and -1,213 ns TNS, against the release run's -1.66 and -274.5
  ns at the same step. Not taken.

f1 shows the cause: with the W file beside the abundance registers its
paths close on the placement estimate, but every unit then sits away from
its other loads. The W file, the eight units and the registers that their
wide results load have to be placed as one group, with the endmember
SRAMs and the upper lane bank row out of their way; no fence or setting
tried here does that.

Trial t2: the head with repair_design before detailed routing
---------------------------------------------------------------

``make signoff NUM_CORES=12`` in a work tree of 0536671 with
``flow/hooks/pre_detail_route.tcl`` added, started at 03:24 UTC; the work
tree was then set to fdf01d0, which holds the same files, without a file
changing. Its synthesized netlist and legal placement are bit for bit the
release run's (same checksums), and the tree step read the same worst
setup, -0.775 ns at ``candidate[201]``. The global-route step's first try,
with the repair in its hook, stopped with EST-0104; run again with the
repair before detailed routing::

    global route        no overflow, 31.01% of the resources
    before detail route worst slack max -3.86 (global-route estimate)
                        179 buffers in 151 nets, 34 instances resized
                        worst slack max -1.57, worst slack min -0.22
    detailed route      45 min 30 s, 0 violations; 85 antenna violations
                        after the first pass, 126 diodes, 0 left
    routed base         123,648 cells (runs/trial_t2.png)

The ECO's reading of sign-off's extraction of t2's routed base, against
t1's::

    t1: worst slack max -3.78   clk 3.460 to 4.176 ns slow   704 balance buffers
    t2: worst slack max -0.88   clk 3.406 to 4.130 ns slow   724 balance buffers, then -1.01

So the repair on the global routes takes the electrical part of the miss
away before routing (-3.78 to -0.88 ns on the routed base), and the W
file's paths remain. The ECO's first run on t2 stopped in its test-mode
hold step (STA-2200): in capture and shift at the fast corner 19 output
ports were under the 0.08 ns margin (none in t1) and ``apb_pslverr``
missed by 0.019 ns, and the step took the port's name for a pin, since
the report labels a port ``(output)`` where the step looked for ``out``.
2765699 and d1d8db7 give such a port its delay cells at the input of its
output buffer (``output10862/A`` for ``apb_pslverr``, func setup slack
12.76 ns there), and the ECO ran again from 06:51 UTC on the same routed
base and extraction.

The second run, excerpts of its log::

    eco: clk sinks from 3.406 to 4.130 ns slow, 1.662 to 2.076 ns fast before balancing
    clock balance: 724 buffers added towards 4.130 ns at the slow corner
    worst slack max -1.01
    eco: test-mode hold at port apb_pslverr -0.019 ns, delay cells at output10862/A
    eco: test-mode hold, 262 pins under 0.08 ns, 318 delay cells
    eco: test-mode hold, 0 pins held short by their func setup slack
    eco: 52 pins over 80% of a slew or capacitance limit, 46 nets buffered at the driver
    [INFO RSZ-0094] Found 292 endpoints with setup violations.
           0* | ... |   -1.010 | ... |    292 | u_aset/u_wfile/g_unit\[1\].u_gate_body/u_cell/GATE
        final | ... |   -0.894 | ... |    339 | u_aset/u_wfile/g_column\[11\].candidate\[217\]$_DFF_P_/D
    [WARNING RSZ-0062] Unable to repair all setup violations.

The first setup round ended 0.894 ns short at the W file's ring registers,
as t1's did (-0.979 ns), so the miss after the ECO is the W file's paths
and not the electrical state of the routed base. The run was stopped at
07:35 UTC in the second round, for the end of the session; the ECO's
incremental route, the electrical round and sign-off did not run, and
nothing of t2 is signed off.

The endmember SRAMs at the west edge
------------------------------------

Three placements of the same synthesized netlist (the release run's, bit
for bit the head's), each at four threads, judged on the legal placement
(``3_place``) on the placement estimate with ideal clocks, as above:

- e1: the release run's floorplan, global placement with
  ``-timing_driven_net_reweight_overflow {79 64 49 35 25 19}`` and
  ``-timing_driven_net_weight_max 5``, four timing-driven passes in place
  of two;
- e2: the endmember SRAMs at the west edge of the core, 40 um above the
  keep-out's top as before (x 15 to 889 um), global placement as in the
  flow;
- e3: both.

===============================  ==========  ==========  =========  ===========
placement                        worst       TNS         violating  of them in
                                 setup                   endpoints  the W file
===============================  ==========  ==========  =========  ===========
release run (12 threads)         -0.93 ns    -78.8 ns    206        156
e1, more reweights               -1.92 ns    -372.2 ns   742        294
e2, endmember SRAMs west         -0.56 ns    -20.2 ns    77         14
e3, both                         -2.66 ns    -45.6 ns    105        22
===============================  ==========  ==========  =========  ===========

In e2 the W file's centre moved from (993, 1,309) to (1,218, 1,378) um,
into the space that the SRAMs left, and its worst endpoint reads -0.25 ns
(``diagonal_entry[184]``). The worst endpoints are now ``s_sum`` (-0.56
ns, behind an ``sg13g2_inv_1`` of 1.3 ns on a wide fanout, which the
repair after the tree sizes) and the wide results into ``s`` (-0.37 ns).
Five of the eight units still sit south of the upper lane bank row (y 579
to 650 um). In global placement's last timing-driven pass, at overflow
0.19, the worst slack read -0.17 ns, against -0.80 ns on the release run.
The extra reweights pulled the W file further west in e1 (centre at x 887
um) and put ``count_mantissa`` 2.66 ns short in e3. The layout picture of
e2's placement is ``runs/trial_e2.png``.

Taken at ed0108e: the endmember SRAMs at the west edge, with global
placement as before.

The lane bank rows at the east edge
-----------------------------------

The release run at ed0108e (``runs/signoff_ed0108e.rst``) ended its ECO
0.36 ns short on paths from units whose cells sat in the band between the
lanes and the upper lane bank row: their nets to the rest of the unit
went round the row's east end. Three trials on ed0108e's floorplan, each
from the same synthesized netlist:

- e4: both bank rows flush with the core's east edge (x 1,646.88 to
  2,714.6 um), which opens a corridor of 430 um between the keep-out and
  the upper row's west end; two threads for placement, three for the tree
  step and global route;
- e5: the channels between the banks widened from 40 to 100 um, the rows
  starting 40 um east of the keep-out as before (two threads);
- e6: e4's floorplan with the projection array in an exclusive fence
  between the bank rows and south-west of them (three threads).

=======================  ===========  ===========  ==================================
trial                    placement,   tree step,   global-route estimate after the
                         ideal        placement    repair before detailed routing:
                         clocks       estimate     worst, TNS, endpoints, hold
=======================  ===========  ===========  ==================================
release run at ed0108e   -0.56 ns,    +0.02 ns     -1.78 ns, -702.7 ns, 1,421,
                         -20.2 ns                  hold -0.48 ns
e4, rows at the east     -0.24 ns,    -0.33 ns     -1.52 ns, -309.6 ns, 855,
edge                     -2.0 ns                   hold -0.14 ns
e5, 100 um channels      -0.83 ns,    -            -
                         -114.8 ns
e6, e4 and a fence       failed       -            -
=======================  ===========  ===========  ==================================

e6's detailed placement stopped with DPL-0036: 388 cells, buffers and
lane cells at the fence's edges, found no legal place.

The global-route figures are the repair before detailed routing
(``flow/hooks/pre_detail_route.tcl``) replayed in a session of its own on
each run's global-route database, three threads; on e4 it read -1.89 ns
before the repair and put 129 buffers on 107 nets. Global route had no
overflow on either (e4: 29.36% of the resources, 8,934,055 um).

On e4's placement the W file holds 19 of the 20 violating endpoints
(-0.24 ns), and most units sit in the corridor or west of it. One unit
(``g_mac[1]``, centre (1,746, 624) um) still sits under the upper row: it
gives the worst path at the tree step, from ``g_mac[1].u_mac/base_held[0]``
at (1,848, 635) um to ``diagonal_entry[235]`` at (1,025, 1,259) um, with
1.5 ns in an ``sg13g2_o21ai_1`` driving the estimate's straight wire
across the row. At global route, which routes round the row, e4 has 566
fewer violating endpoints than the release run, and the W file's ring
registers read -0.94 ns against -1.77 ns; its worst are the W file's tail
clock gates (-1.52 ns, release run -1.78 ns), whose enables the ECO
repaired first on the release run. Outside the active-set unit e4 reads
-0.71 ns at ``u_ortho/u_dp/acc`` and -0.27 ns at the lanes' ``product``
registers. The tree step reads worse on e4 than on the release run
(-0.33 against +0.02 ns, 38 W-file endpoints), which the placement
estimate, drawing nets straight across the row, does not explain; it is
left to the routed base.

Two more placements on e4's floorplan (three threads) kept the band under
the upper row free of cells:

- e7, a placement blockage at a maximum density of 30% from y 420 to 688
  um under the row (x 1,647 to 2,714 um): the band came out empty, the W
  file read -0.05 ns, but the odd lanes' bank inputs missed (``A_MEN`` of
  lane 1's bank -1.30 ns, its ``A_ADDR`` up to -1.21 ns), since the
  lanes' logic could no longer sit by the banks' pins;
- e8, a hard blockage from y 420 to 628 um, 60 um clear of the row: -0.69
  ns and -7.5 ns TNS, 58 endpoints, the W file worst.

Neither is taken.

The layout picture of e4's placement is ``runs/trial_e4.png``. e4's floorplan was taken at 6504055, judged at global route, and taken
out again when sign-off's extraction of the release run at ed0108e read
setup +0.026 ns and hold +0.016 ns after the ECO
(``runs/signoff_ed0108e.rst``): the run met timing without it. e4 has not
been routed.

Not done
--------

- A placement of the active-set unit that keeps the W file, the eight
  units and the registers that their results load together; f1 and f2
  are the only fences tried on the unit, and e2 and e4 move SRAMs, not
  the units.
- e4 past global route: detailed routing, the ECO and sign-off.
- Hold after the ECO on t2, its routing, and the electrical round.
- The test-mode hold step's delay cells at output ports (2765699,
  d1d8db7) have run in t2's ECO only, up to its setup repair.
