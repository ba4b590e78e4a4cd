Tap placement: the late region of the release run at 2edad46
============================================================

The release run ``make signoff NUM_CORES=12`` in a clean checkout of
2edad46 (record ``runs/signoff_2edad46.rst``) had no overflow at global
route, but ``clk`` was spread by almost 1 ns there. This record gives the
cause, one wrong reading of it, and a trial of the fix on the same
placement. Figures are the project's skew check (``flow/checks/skew.py``)
on the global-route estimate with the calibrated wire values, the reading
on which the structure's trials were judged (``runs/clock_structure_flow.rst``),
and a trace of each sink's clock path to its regional tap in the same
reading. After detailed routing, sign-off's extraction confirmed the
release run's tail: the ECO read ``clk`` from 3.209 to 4.242 ns slow before
balancing, its latest sinks in the same region.

Where the late sinks are
------------------------

In the release run every one of the 533 ``clk`` sinks after 3.7 ns (slow)
hangs on one regional tap, ``clock_tap_2_1`` (570 sinks), in the region
east of the keep-out that the upper lane bank row (lanes 1, 3, 5 and 7; y
688 to 807 um, x 1,257 to 2,325 um) crosses; the region's sinks are 327
north of the row and 243 south of it. No other tap has a sink after 3.7 ns.

The tap's point (the mean of the region's sinks) fell on the row, and the
structure script moved it to the macro's edge nearest to the point, north
of the row, at (1,769, 813) um. The H-tree branch that feeds it stands
south of the row at (1,697, 491) um, so the branch's net crossed the row
north and the tap's nets to the south zone's gate copies crossed it again.
Wire delay at global route, slow corner:

============================================  ========  ============
net                                           reh       2edad46
============================================  ========  ============
H-tree branch to the tap                      0.011 ns  0.150 ns
tap to the north zone's gate copies           0.064 to  0.008 to
                                              0.067 ns  0.039 ns
tap to the south zone's gate copies           0.004 to  0.205 to
                                              0.031 ns  0.206 ns
============================================  ========  ============

In reh (the flow of the head on the RTL of release 1.1) the same tap's
point had fallen nearer the row's south edge, so the tap stood south of
the row at (1,769, 680) um, beside its branch, and only the north zone's
copies were reached across the row. The tree step balances on the
placement estimate, which sees no detour, so it also put chains of 0.3 to
0.6 ns on branches of the region (``clock_balance_755``, ``1266`` and
``1267`` on the path to ``u_aset/g_mac[1].u_mac/operand_coef[3]``), which
the detours then came on top of.

A first reading, that the tap stood on the side of the row with fewer
sinks, was wrong: a trial with the tap at the edge nearest to the region's
sinks in sum (commit 29bd722, reverted in 8ee5809) put it 33 um west and
still north of the row, because the north holds the majority.

Fix and trial
-------------

A tap whose point falls on an SRAM goes to the macro's edge nearest to the
H-tree branch that feeds it, so that the H-tree's nets never cross a macro
row and only the tap's nets to the far zone's gate copies do
(``flow/cts/regional_tree.tcl``). Trial t1 ran the flow's tree step and
global route with it, at four threads, on a copy of the release run's
placement, beside the release run. It moved two taps: ``clock_tap_2_1`` to
(1,736, 680) um, south of the row, and ``clock_tap_1_1`` to the keep-out's
south edge at (1,015, 548) um. Global route had no overflow (31.01% of the
resources used).

=========================  ========================  ========================
skew check, global route   release run (2edad46)     t1, tap beside its
(slow, typ, fast)                                    branch
=========================  ========================  ========================
``clk`` spread             0.968, 0.772, 0.642 ns    0.586, 0.455, 0.384 ns
``clk`` earliest, latest   3.169, 4.137 ns           3.308, 3.894 ns
(slow)
``clk`` mean (slow)        3.459 ns                  3.547 ns
``scan_clk0`` to 3,        0.695, 0.848, 0.908,      0.573, 0.425, 0.586,
slow                       0.717 ns                  0.396 ns
check verdict              FAIL in 11 of 15 lines    PASS
SRAM pins against their    lane 1's bank 0.466,      every one within 0.2
capture registers (slow)   lane 5's 0.382, lane 3's  ns (lane 1's 0.158)
                           0.274, ``endm[0]``
                           0.265 ns
=========================  ========================  ========================

The fix takes the late region away and brings every SRAM clock pin within
0.2 ns of its capture registers on this reading (review finding CS-2), but
the mean arrival rose by 0.09 ns and the earliest sink by 0.14 ns. The
rise is in the common path, not in the moved taps: the trunk's last net,
from ``clock_trunk_repeater_1`` at (1,359, 242) um up to the H-tree's root
at (1,359, 1,043) um, read 0.146 ns of wire on reh, 0.247 ns in the
release run and 0.310 ns in t1, on the same straight line. That line
crosses the lane 1 bank and the endmember SRAM ``g_endm[1]``, over which
only Metal5 (horizontal) is free, so the vertical trunk is routed round
them through whatever the channels leave, and its delay follows the
routing of everything else. The root's net to ``clock_tree_branch_9``
varied the same way (0.052, 0.128, 0.114 ns). A trunk that keeps clear of
the macro rows was tried as s2 on a re-sized outline
(``runs/clock_structure_flow.rst``, The outline) and is not in the flow.

Detailed route of t1
--------------------

t1 then went through the flow's detailed route (eight threads, 51 min 42
s, clean, no antenna violation), finish and sign-off's extraction for the
ECO (``make electrical NUM_CORES=12`` in its work tree, scripts of
556d7ff). The ECO's reading of ``clk`` on that extraction, against the
release run's::

    release run: eco: clk sinks from 3.209 to 4.242 ns slow, 1.515 to 2.149 ns fast before balancing
                 clock balance: 584 buffers added towards 4.242 ns at the slow corner
    t1:          eco: clk sinks from 3.460 to 4.176 ns slow, 1.686 to 2.098 ns fast before balancing
                 clock balance: 704 buffers added towards 4.176 ns at the slow corner

The routed spread fell from 1.033 to 0.716 ns slow (0.634 to 0.412 ns
fast), but the whole tree came 0.25 ns later than at global route, and
the late sinks are no longer behind one tap. Sinks after 3.9 ns on the
same extraction, by tap:

===============  =====  =============
tap              sinks  after 3.9 ns
===============  =====  =============
(0, 2)           1,440  295
(1, 0)           895    79
(1, 1)           255    153
(1, 2)           1,119  314
(1, 3)           686    152
(2, 0)           798    312
(2, 1)           570    458
(2, 2)           1,087  271
(3, 1)           613    265
others           2,102  48
===============  =====  =============

So the tap rule takes the H-tree's nets off the lane bank row and the
global-route reading passes, but after detailed routing ``clk`` still
spreads 0.716 ns, more than the ECO's balance is built for (0.45 ns before
the latest sink), and the balance took more buffers than in the release
run because more of the sinks lay before its threshold. The global-route
reading, which matched sign-off's extraction on c8 (0.515 against 0.490
ns slow, ``runs/clock_structure_flow.rst``), read t1's earliest sink 0.15
ns and its latest 0.28 ns earlier than the ECO's reading of the
extraction. The structure
needs its upper nets' routes held (the trunk and H-tree wires as
pre-routes, or legs in columns clear of macros as c10 tried) before the
balance can trust the estimate on this placement; that is not yet tried.

ECO of t1
---------

The ECO (scripts of 556d7ff, whose test-mode hold step reads ``func``
setup before each delay cell) ran on t1's routed base::

    worst slack max -3.78                       (routed base, before any step)
    clock balance: 704 buffers added towards 4.176 ns at the slow corner
    eco: test-mode hold, 344 pins under 0.08 ns, 400 delay cells
    eco: test-mode hold, 0 pins held short by their func setup slack
    eco: 102 pins over 80% of a slew or capacitance limit, 78 nets buffered at the driver
           0* | ... |   -1.479 | ... |    338 | u_aset/u_wfile/g_unit\[1\].u_gate_body/u_cell/GATE
        final | ... |   -0.979 | ... |    256 | u_aset/u_wfile/g_column\[10\].candidate\[211\]$_DFF_P_/D
        final | ... |   -0.941 | ... |    327 | (second round)
        final | ... |   -0.906 | ... |    196 | (after the rebuffer chains, without new buffers)
    worst slack max -0.91
    worst slack min 0.08
    eco: 2977 nets to route again

Setup stayed 0.906 ns short at the W-file's candidate registers after
every repair round, so t1 was stopped in the ECO's incremental route. The
test-mode hold cap held back no cell. Before any repair the routed base's
worst setup slack in the ECO's session was -3.08 ns in the release run
(at the W-file's candidate registers, in a session of its own with the
same constraints) and -3.78 ns in t1, against -2.19 ns on reh; the flow
repairs no timing between the tree step and the ECO.
