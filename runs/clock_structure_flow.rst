Clock structure in the flow: tree step and global route
========================================================

The regional tree (Floorplan and power grid, section Clock structure) ran
through the flow's tree step and global routing in work trees of its own,
each from a copy of ``3_place.odb`` of the base flow at 132afff (the
placement of 2982301). A run took the flow scripts of the uncommitted
tree at its start; the structure script changed between runs as the
trial record (Clock structure trials on the placement of 2982301) says.
The base flow at 132afff, run on this machine to GDS for comparison, is
the release 1.1 reference.

The floorplan of these databases is that of 2982301, so the layers of the
clock nets that drive only buffers and gates, which ``flow/hooks/fastroute.tcl``
now sets at the floorplan, were set in each run's pre-global-route hook
(``set_routing_layers -clock Metal4-Metal5``) from c2 on.

Skew is the project's check (``flow/checks/skew.py``) on the global-route
estimate with the calibrated wire values (``flow/parasitics.tcl``), which
the check now uses on a database without extracted parasitics. Tree step
figures are ``flow/cts/tree_figures.tcl`` on ``4_cts.odb``, calibrated
placement estimate.

Runs
----

====  ===========  ================================  ====================
run   structure    change                            threads, tree / grt
====  ===========  ================================  ====================
base  release 1.1  132afff                           6: 608 s / 458 s
c1    r7           first flow run, default layers    4: 712 s / 611 s
c2    c1's tree    clock layers Metal4 and Metal5    4: - / 597 s
c3    r9           balance to the 95th percentile    4: 654 s / 534 s
c5    r11          pins, buffers, coarser balance    6: 613 s / 427 s
c6    r13          cells off macros, parts within    6: 644 s / 439 s
                   450 um
====  ===========  ================================  ====================

Tree step
---------

.. list-table::
   :header-rows: 1

   * - figure (slow unless stated)
     - base
     - c3
     - c6
   * - mean clock arrival
     - 4.399 ns
     - 3.130 ns
     - 3.284 ns
   * - sinks, earliest to latest
     - 4.301-4.571
     - 3.002-3.376
     - 3.141-3.534
   * - clock buffers
     - 5,774
     - 3,653
     - 4,144
   * - clock buffer area
     - 195,835 um2
     - 96,671 um2
     - 120,908 um2
   * - clock wire, bounding boxes
     - 465 mm
     - 354 mm
     - 359 mm
   * - clock power, default activity, typical
     - 32.9 mW
     - 18.6 mW
     - 22.8 mW
   * - balance buffers of the tree step
     - 1,865
     - 1,531
     - 1,580
   * - setup after the tree's repair
     - -0.05 ns
     - +0.06 ns
     - +0.06 ns
   * - test-mode hold pins, delay cells
     - 87, 84
     - 19, 19
     - 25, 24

The tree step balances to the 95th percentile of the first pass, in four
passes (three at the slow corner, one at the fast). On c6 they added 318,
355, 380 and 527 buffers and took ``clk`` from 2.753 to 3.366 ns to 2.991
to 3.366 ns at slow and 1.611 to 1.813 ns at fast. Each pass delays only
branches below the target by more than its tolerance (0.25, 0.2, 0.15 and
0.15 ns on c5 and c6; 0.15, 0.1, 0.08 and 0.08 ns on c1 and c3), and the
passes stay expensive because the first pass leaves many branches a little
early.

A run c7 took the fast pass's tolerance to 0.3 ns to save its buffers.
The pass then added none, but ``clk`` stayed at 2.818 to 3.366 ns at slow,
where c6's fast pass had lifted it to 2.991 ns: the branches early at the
fast corner are early at the slow corner too, and the slow passes leave
them. The setting went back to 0.15 ns and c7 was stopped after its tree
step.

The one setup miss after the tree's repair on c1 (-0.52 ns) and c5 (-0.37
ns) is the enable of the working inverse Gram file's tail gates
(``u_aset/u_wfile/g_unit[2].g_gate_tail[k]``). An enable gate copy is
clocked one gate and two buffer levels before its registers, and the
enable's path comes from registers clocked at the full insertion, so the
enable loses that lead from its cycle, and the gate's 0.62 ns setup comes
on top. On c1 the enable net also reached copies in other regions through
a ``sg13g2_nand2_1`` with 2.0 ns of slew. Release 1.1 has the same check
with its enable gates near the root of their group trees; its ECO closed
it.

Global route
------------

No run overflowed. On c3: Metal2 44.30%, Metal3 42.15%, Metal4 17.44%,
Metal5 19.76% used, against 44.44%, 41.99%, 17.42% and 20.08% on c2.

==========================  =============  =============  =============  =============
``clk`` in func, slow       base           c1             c2             c5
==========================  =============  =============  =============  =============
earliest to latest, ns      4.342-5.772    3.523-4.650    2.975-3.982    2.864-3.902
spread, ns                  1.430          1.127          1.007          1.039
typical, fast spread, ns    1.137, 0.965   0.994, 0.899   0.886, 0.801   0.896, 0.821
groups 0-3 in shift, slow   0.993, 0.735,  0.540, 0.460,  0.419, 0.385,  0.559, 0.477,
                            1.430, 0.553   1.065, 0.974   0.992, 0.429   0.988, 0.367
==========================  =============  =============  =============  =============

Routing the upper clock nets on Metal4 and Metal5 (c2 against c1, the same
tree) took 0.55 ns off the whole tree at the slow corner. On c5 the median
sink is at 3.063 ns, the 90th percentile at 3.194 and the 99th at 3.527
ns. The latest sinks are the multiply-accumulate units' ``scaled``,
``base_held`` and ``operand_coef`` registers of the active-set unit (up to
3.902 ns), in the release flow too (5.772 ns at ``g_mac[5]``). On c5 the
path to ``u_aset/g_mac[2].u_mac/scaled[0]`` shows why: its direct buffer's
part of 64 registers spread over the region, so the root drove 0.314 pF,
the wire to the leaf took 0.2 ns, and the leaf's balance chain drove
0.343 pF into two registers with 0.598 ns of slew. Parts within 450 um
(c6) and cells kept off the SRAMs answer that.

On c6, with tree cells moved off the SRAMs and the keep-out towards their
loads, and enable gate copies and direct buffers limited to 64 registers
within 450 um, the spread at global route came down to 0.619 ns at slow:

==========================  =============  =============
c6 at global route          ``clk``, func  shift groups 0-3
==========================  =============  =============
slow                        2.977-3.596,   0.436, 0.535,
                            0.619 ns       0.580, 0.404
typical                     0.503 ns       0.355, 0.479,
                                           0.450, 0.318
fast                        0.388 ns       0.311, 0.328,
                                           0.388, 0.244
median, 99th percentile     3.257, 3.428   (release base
(slow)                      ns             4.768, 5.352)
==========================  =============  =============

Only ``clk`` at slow misses the 0.6 ns, by 0.019 ns; every SRAM clock pin
is within 0.2 ns of its capture registers on this estimate. Global routing
used Metal2 44.77%, Metal3 42.38%, Metal4 17.74% and Metal5 19.85%, with no
overflow. The price of the smaller parts is a third tier level below the
group gate copies (some copies now drive over 64 loads), 466 more buffers
than c3, and 4.2 mW more clock power at default activity.
``runs/clock_structure_c6.png`` shows the trunk, the H-tree, the taps' wires
and every gate of c6 (``flow/cts/clock_dump.tcl``,
``flow/cts/clock_picture.py``).

Detailed route of c6
--------------------

c6 went on to detailed routing and the flow's finish on six threads (the
route step 3,746 s, which ran global routing again first), then sign-off's
``--only parasitics`` (1,082 s) and the skew check on its extraction. The
router ended with 0 violations and 6,792,576 um of wire (the base flow:
6,786,307 um). This is the routed tree before any ECO; release 1.1's routed
tree spread ``clk`` from 3.950 to 5.102 ns at slow before its ECO
(signoff-13).

==========================  ===================  ==========================
c6 routed, extracted        ``clk``, func        shift groups 0-3
==========================  ===================  ==========================
slow                        3.010-3.868,         0.541, 0.408, 0.859, 0.358
                            0.859 ns
typical                     0.631 ns             0.423, 0.346, 0.631, 0.238
fast                        0.498 ns             0.321, 0.216, 0.498, 0.184
==========================  ===================  ==========================

The mean arrival at the 10,124 registers of ``clk`` is 3.300 ns at slow on
sign-off's extraction (OpenSTA's arrival without the 5% derate; median
3.296 ns). Group 2 holds both ends of the miss: the earliest sink is
``u_aset/tree_in[182]`` and the latest ``u_aset/g_mac[4].u_mac/product[30]``,
which was also the latest at global route. The distribution is narrow but
for a tail: 3.111 ns at the 1st percentile, 3.296 ns at the median, 3.621
ns at the 99th, 3.776 ns at the 99.9th and 3.868 ns at the latest. The path
to the latest sink shows the tail's cause::

    clock_local_88/X (sg13g2_buf_16)          2.500
    clock_balance_145/X (sg13g2_buf_16)       2.635   tree step's chain
    clock_group2_direct_region2_1_2/X (buf_4) 2.848
    clock_balance_1318/X (sg13g2_buf_4)       2.979   tree step's chain
    clock_balance_508/X (sg13g2_buf_4)        3.128   tree step's chain
    clock_local_1274/X (sg13g2_buf_16)        3.291   0.444 pF, 6 loads
    clock_local_1268/X (sg13g2_buf_8)         3.866   0.575 ns with its wire
    u_aset/g_mac[4].u_mac/product[30]/CLK     3.868

The tree step's balance put three chain buffers (0.42 ns) on a branch that
was early on the placement estimate, and the routed wire from that part's
root to its leaf took 0.4 ns more than the estimate, around the lane banks
of region (2, 1). The ECO's balance only delays early branches, so with
the latest sink at 3.868 ns it would delay every branch under 3.418 ns,
about nine tenths of the sinks, and add their buffers to the latency.

A trial of an ECO step that takes the tree step's chain buffers out of
branches that come out late ran on c6's routed database with sign-off's
parasitics, in the ECO's own session (which reads the flow's constraints and
puts ``clk`` at 2.866 to 3.684 ns slow, 1st percentile 2.963, median 3.139,
99th 3.449 ns), took out only two chain buffers, whether a branch counted
as late when all its sinks or half of them came 0.25 ns after the median:
the late sinks share their chains with branches that are not late, and
what makes them late is the wire of a few leaves. The ECO's balance then
added 493 buffers towards 3.684 ns, against the target of at most 100. The
step was not kept. The fix belongs to the leaves of the late tail (parts
that do not straddle a row of macros, or an ECO step that shortens the
wire of a late leaf), and was not made here.

The cause, read on c6's routed database afterwards (stage delays on
sign-off's slow extraction, routed wire from ``6_final.def``, global
routes from ``route.guide``): two nets of region (2, 1) have loads on both
sides of the upper lane bank row (y 688 to 807 um), which only Metal5,
running across, may pass over, and whose channels were full:

==============================  =========  ===========  =======  ===========
net                             loads      loads' box   routed   stage delay
==============================  =========  ===========  =======  ===========
``clock_local_1274_net``        6          316 um       1,953    0.575 ns
(enable tier, part root)                                um
``clock_balance_net_1297``      8          625 um       1,936    0.544 ns
(group tier leaf, chain end)                            um
==============================  =========  ===========  =======  ===========

Global routing already took the same detours (2,052 and 1,944 um of
guides), and its estimate put the first stage at 0.439 ns, but the tree
step judged both on the placement estimate, which knows no macro, and put
chains on their branches. Fifteen clock nets of c6 are routed more than
300 um beyond their loads' box at global route; besides these two, the
trunk, the H-tree root and two H-tree branches whose upright legs cross
a macro row, and the tap of region (2, 1).

Two SRAM clock pins are over 0.2 ns from their capture registers (the
pixel buffer 0.214 ns, lane 1's bank 0.227 ns, review finding CS-2).

Against the targets of release 1.2 before any ECO: the routed spread misses
0.6 ns at slow and typical; the latency, 3.300 ns before derate, is near
the 3.5 ns target. As the ECO stands, its balance would close the spread
only by delaying most of the block (above).

Not run here: the ECO, sign-off, shift IR, equivalence with copied clock
gates, and power on the workload. The release run does them.

The late tail: runs c8 to c11
-----------------------------

Four runs on the same placement, each against the cause above, judged at
the tree step and at global route as before (skew check on the calibrated
global-route estimate; "detours" counts the clock nets whose global route
is over 300 um longer than their loads' box, read from the guides):

- c8: zones. A macro row (macros whose heights overlap by half, under
  100 um apart) cuts a region where at least 16 of the region's sinks lie
  on each side of it within its span; the region's sinks are then split
  by side, and gate copies, parts and local trees are drawn within one
  side, so that no net below a tap crosses the row. Only the upper lane
  bank row cuts regions: (2, 1) with 292 sinks north and 259 south, and
  (3, 1) with 231 and 94.
- c9: c8, and the tree step's balance judged on global routes: a whole
  global route before the passes, each pass routed incrementally, the
  routes cleared after them.
- c10: c8, and every wire of the trunk and H-tree with its upright leg in
  a column clear of macros (a channel between macros or past a row's
  end), with repeaters at its corners; one tap for each side of a cut
  region.
- c11: c8, and the H-tree's root moved down from the core's centre (on
  the eastern endmember SRAM) to the nearest point that an upright leg
  from the ``clk`` pin reaches clear of macros, (1365.1, 833.5) um,
  between the upper lane bank row and the endmember row; the trunk goes
  up from the pin first.

=================  =============  =============  =============  =============  =============
global route,      c6             c8             c9             c10            c11
slow
=================  =============  =============  =============  =============  =============
``clk`` earliest,  2.977, 3.596   2.995, 3.510   3.445, 3.874   3.384, 3.920   3.143, 3.795
latest (ns)
spread slow, typ,  0.619, 0.503,  0.515, 0.403,  0.429, 0.316,  0.537, 0.432,  0.653, 0.538,
fast (ns)          0.388          0.266          0.223          0.339          0.438
median, 99th       3.257, 3.428   3.210, 3.382   3.617, 3.828   3.620, 3.865   3.462, 3.730
percentile (ns)
shift groups 0-3,  0.436, 0.535,  0.487, 0.450,  0.461, 0.402,  0.492, 0.494,  0.711, 0.598,
slow (ns)          0.580, 0.404   0.396, 0.361   0.361, 0.388   0.522, 0.391   0.499, 0.653
clock nets with a  15             9              9              9              8
detour
tree step:         4,144, 22.8    4,108, 22.7    4,005, 22.6    4,414, 23.2    4,157, 22.9
buffers, power
typ (mW)
tree step worst    +0.06          +0.03          -0.45          -0.37          -0.45
setup slack (ns)
tree / grt time    6: 644 / 439   5: 649 / 507   4: 857 / 567   3: 712 / 740   3: 629 / 649
(s)
=================  =============  =============  =============  =============  =============

c8 removes both local detours of c6 (the nets of region (2, 1) now stay on
one side of the bank row) and the late tail at global route: the 99th
percentile falls by 0.05 ns and the latest sink by 0.09 ns, and the
spread is under 0.6 ns at every corner in every mode, at the same cost.
The detours left are the trunk, the H-tree root, two H-tree branches and
the tap of region (2, 1), which the tap's nets to both sides of the row
now cross.

c9 balanced to 3.066 ns on its own global route, but the global route
stage then routed the H-tree root net differently (its stage 0.733 ns
against 0.421 ns on c8), which moved every sink 0.45 ns later: a balance
on a global route depends on the routes of the top nets, which change
from one global route to the next. Its tree step also ended with -0.45 ns
of setup at an enable gate of the weight file, repaired on the placement
estimate after the routes were cleared. Not kept.

c10's upright legs in the channels were routed round the rows all the
same (a channel leg of 396 um took 1,800 um, the trunk's 524 um leg
1,692 um): the channels between the macros are full at global route. Its
corner repeaters added 306 buffers and 0.4 ns of latency. Not kept.

c11's trunk reached its root without a detour, but the root, in the 40 um
channel between the upper lane bank row and the endmember row, could not
leave it cleanly: its net routed 2,542 um for a box of 1,534 um, the
stage after it took 0.884 ns, and repair put a buffer on the trunk. The
median came 0.25 ns later than c8's and the spread grew to 0.653 ns. Not
kept.

c8 is the structure that goes on: it was routed next (below).

Detailed route of c8
--------------------

c8 went through detailed routing and the flow's finish on six threads (the
route step 3,448 s, global routing included; finish 365 s), then sign-off's
``--only parasitics`` (934 s) and the skew check on its extraction. The
router ended with 0 violations and 6,761,458 um of wire (c6: 6,792,576 um).

==========================  ===================  ==========================
routed, extracted,          c6 ``clk``, func     c8 ``clk``, func; shift
before any ECO                                   groups 0-3
==========================  ===================  ==========================
slow                        3.010-3.868,         3.089-3.579, 0.490 ns;
                            0.859 ns             0.500, 0.370, 0.449, 0.413
typical                     0.631 ns             0.362 ns; 0.340, 0.306,
                                                 0.299, 0.294
fast                        0.498 ns             0.259 ns; 0.237, 0.179,
                                                 0.233, 0.206
mean, median, 99th          3.300, 3.296,        3.344, 3.332, 3.550
percentile, slow (ns)       3.621
==========================  ===================  ==========================

Every clock of every mode now spreads under 0.6 ns at every corner before
the ECO, the target of release 1.2 (the skew check passes on all 15 items).
The late tail is gone: the 99th percentile sits 0.22 ns above the median
(c6: 0.33 ns) and the latest sink 0.25 ns (c6: 0.57 ns). The mean arrival
rose by 0.044 ns. With the ECO's balance tolerance of 0.45 ns from the
latest sink, only the sinks under 3.129 ns (under 1%) would be delayed.

SRAM clock pins against their capture registers (review finding CS-2): the
pixel buffer 0.209 ns and lane 1's bank 0.292 ns, the others under 0.16 ns.

The outline: runs s1 and s2
---------------------------

The ECO and sign-off rehearsal on c6 (``runs/eco_signoff_rehearsal_c6.rst``)
found the block's standard cells 78,600 um2 (4.3%) smaller with the
regional tree than in release 1.1, so that utilization over the outline of
RTL freeze falls to 50.74% against 53% within 1 point. The outline is
computed by ``flow/floorplan.py`` from a measured cell area, at 53%.

- s1: the outline computed from the cell area of the rehearsal
  (1,732,498 um2, measured after the ECO, so without the 3% growth that
  the release 1.1 outline allowed for the ECO): a die of 2,674 x 1,910 um
  (5,107,340 um2, against 5,323,500), the floorplan, placement, tree step
  and global route run again from release 1.1's synthesized netlist with
  the scripts of commit 6541b52 (structure of c8), six threads.
- s2: s1's placement with a trunk that keeps clear of the macro rows
  (``flow/cts/trunk_path.tcl``: a grid search from the ``clk`` pin to the
  root, which stands at the nearest edge of the macro row that the core's
  centre falls on, with a repeater at each corner). On s1 the trunk's
  second net, crossing the upper lane bank row and the endmember row,
  routed 2,333 um for 803 um.

=====================  ===============  ===============  ===============
global route, slow     c8 (outline of   s1 (2,674 x      s2 (s1, trunk
                       release 1.1)     1,910 um)        clear of rows)
=====================  ===============  ===============  ===============
``clk`` earliest,      2.995, 3.510     3.290, 3.781     3.136, 3.799
latest (ns)
spread slow, typ,      0.515, 0.403,    0.491, 0.401,    0.662, 0.576,
fast (ns)              0.266            0.330            0.493
median, 99th           3.210, 3.382     3.423, 3.704     3.269, 3.732
percentile (ns)
shift groups 0-3,      0.487, 0.450,    0.483, 0.408,    0.532, 0.522,
slow (ns)              0.396, 0.361     0.454, 0.363     0.662, 0.584
clock nets with a      9                10               11
detour
tree step: buffers,    4,108, 22.7      3,507, 24.6      3,533, 24.7
power typ (mW)
tree step worst        +0.03            +0.05            +0.05
setup slack (ns)
=====================  ===============  ===============  ===============

s1 routed globally without overflow (Metal2 45.68%, Metal3 44.60%, Metal4
19.19%, Metal5 22.69% used) and spread every clock under 0.6 ns, with 601
fewer tree buffers, but its median arrival is 0.21 ns later than c8's: the
root stage takes 0.744 ns (c8: 0.421 ns), since the trunk's second net and
the root's net route 2,333 and 2,376 um for boxes of 803 and 1,449 um. The
regions east of the keep-out are cut by the upper lane bank row as on
c8, and region (3, 3) by the Gram SRAM (21 sinks north, 23 south). The
tree step's clock power at default activity is 1.9 mW higher than c8's
with fewer buffers; not diagnosed.

s2's trunk took the root's output from 1.107 to 0.939 ns and the median
to 3.269 ns, but the tap of region (2, 1), whose nets now reached its
gate copies on both sides of the bank row through a 1,915 um detour,
made a late tail (99th percentile 3.732 ns) and a spread of 0.662 ns.
The trunk is kept as a trial script, not in the flow.

s1 went on to detailed routing and the flow's finish on six threads (route
step 4,065 s with three router rounds for antennas; 0 violations;
6,902,907 um of wire), then sign-off's ``--only parasitics`` (1,126 s)
and the skew check:

==========================  =====================  =====================
routed, extracted, before   c8 (outline of         s1 (2,674 x 1,910 um)
any ECO                     release 1.1)
==========================  =====================  =====================
``clk`` slow, typ, fast     0.490, 0.362, 0.259    0.575, 0.424, 0.337
spread (ns)
largest shift group, slow   0.500                  0.544
``clk`` earliest, latest,   3.089, 3.579           3.459, 4.033
slow (ns)
mean, median, 99th          3.344, 3.332, 3.550    3.630, 3.601, 3.980
percentile, slow (ns)
SRAM pins over 0.2 ns from  pixel buffer 0.209,    lane 1 0.382, lane 0
their capture registers     lane 1 0.292           0.311, endmember 0
                                                   0.260, lane 3 0.231
==========================  =====================  =====================

Every clock stays under 0.6 ns on the new outline, but its mean arrival
is 0.29 ns later than c8's: 0.21 ns of it was already at global route
(the trunk's and the root's detours), and the routed wire added more
than on c8 (median +0.18 ns from global route, against +0.12 ns). With the
ECO adding little, sign-off's latency on s1 would be near 3.63 ns, over
the 3.5 ns target. The clear trunk (s2) took 0.17 ns off the root at
global route. The SRAM pin figures (review finding CS-2) are larger on s1.

s2u (new outline, clear trunk, chains out of late branches after global
routing) was also routed (0 violations, 6,901,363 um) and extracted by
sign-off before any ECO: ``clk`` from 3.302 to 4.006 ns at slow (0.704 ns
before derate), mean 3.499 ns, median 3.471, 95th percentile 3.760, 99th
3.930 ns. The clear trunk brought the mean down by 0.13 ns against s1, but
the late tail came back once routed: the chain removal judged the tail on
the global routes, and the detailed routes made it longer. So on the
re-sized outline neither s1 (spread met, mean 3.630 ns) nor s2u (mean
3.499 ns, spread 0.70 ns) meets both the spread and the latency targets,
while c8 on release 1.1's outline meets both but leaves utilization at
50.4%. The flow was therefore returned to c8's state (release 1.1's
outline, the straight trunk, no chain removal after global routing); the
trunk search and the chain removal stay as trial scripts
(``flow/cts/trunk_path.tcl``, ``flow/cts/grt_unchain.tcl``).

Chains out of late branches after global routing: s2u
-----------------------------------------------------

The tree step's balance works on the placement estimate, so a branch
whose nets global routing takes round a macro row can carry a chain and
come out late (c6's tail, s2's region (2, 1)). A step in the flow's
post-global-route hook (``flow/cts/grt_unchain.tcl``) now reads ``clk``
on the global-route estimate and takes a chain buffer of the tree step
out where every sink below it stays at or after the median without it
and the latest sink below it is after the 95th percentile, one buffer at
a time from the top, the removed delay (0.12 ns) counted before the next
is judged, never giving a net more than eight loads; the nets are routed
again incrementally. On s2's placement (run s2u, global route stage run
again with the hook):

=====================  ===================  ===================
global route           s2                   s2u
=====================  ===================  ===================
hook's own estimate    2.988 to 3.618 ns,   2.988 to 3.501 ns,
(flow constraints)     99th pct. 3.555      99th pct. 3.441
chain buffers taken    -                    36
out
skew check, ``clk``    0.662, 0.576, 0.493  0.539, 0.485, 0.437
slow, typ, fast (ns)
shift groups 0-3,      0.532, 0.522,        0.371, 0.473,
slow (ns)              0.662, 0.584         0.539, 0.362
=====================  ===================  ===================

The median does not move (3.114 ns in the hook's estimate), since only
late branches lose buffers. The step was in the flow from commit df1fdb0
to the end of this stage; s2u went on to detailed routing (above, The
outline: its routed tail came back).


The outline from the head's cell area: run o1
---------------------------------------------

The packer's fill of this session's RTL adds about 60,000 um2 of cells, so
the outline was computed again from the head's expected cell area after
the ECO (1,800,000 um2, from the placement of b5d42e8 and reh's growth of
9.4% from placement to the ECO; ``GROWTH`` 1.0): a die of 2,709 x 1,935 um,
1.5% smaller than release 1.1's and half the cut of s1. The flow ran from
synthesis of b5d42e8 with the scripts of the head, five threads, and
global routing was read with the same estimate as c8 (``clk`` sinks,
``estimate_parasitics -global_routing``, slow corner, func):

=====================  ===================  ===================
global route, slow     reh (release 1.1's   o1 (2,709 x
                       outline, db0c127)    1,935 um, b5d42e8)
=====================  ===================  ===================
``clk`` earliest,      2.995, 3.510         3.089, 3.882
latest (ns)
spread                 0.515                0.792
mean, median, 99th     3.210, 3.210, 3.382  3.281, 3.258, 3.783
percentile (ns)
utilization            50.41%               52.42%
overflow               0                    0
=====================  ===================  ===================

Utilization came within the target, and the mean arrival moved by 0.07 ns
only, but a late tail came back: on the smaller outline the upper lane
bank row cuts three regions (region (3, 1) with 225 sinks north and 121
south, (2, 1) with 341 and 204, (1, 1) with 17 and 51; on release 1.1's
outline it cut two), and the latest sinks, 3.78 ns, sit just south of that
row near x = 1,950 to 2,000 um (``u_aset/shift_we``, ``u_proj/ab_last``).
The spread of 0.79 ns at global route is over the 0.6 ns target before
detailed routing adds to it, as on s2. The run was stopped in detailed
routing. This is the third re-sized outline that misses a clock target,
so utilization stays in the pending list with its best figure, and the
flow keeps release 1.1's outline.
