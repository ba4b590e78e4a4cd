ECO and sign-off on the regional tree: rehearsal on c6's routed database
========================================================================

What was run
------------

The release run of 1.2 (a whole ``make signoff`` from a clean checkout)
takes five to seven hours, so before it the steps after detailed routing
ran once on the regional tree: run c6's routed database (the placement of
2982301, the structure of ``runs/clock_structure_flow.rst``, routed with
0 violations) went through the ECO (``flow/eco/repair.tcl``, with the
antenna margin and fallback margin of ``runs/eco_antenna_margin.rst``),
the electrical round, the sign-off command and the project's checks, from
the scripts of commit e360c8a, on six threads, in a work tree of its own.
The ECO's input parasitics were c6's ``--only parasitics`` extraction.
The steps are those of the Makefile's ``eco``, ``electrical`` and
``signoff`` targets; only the ECO's own extraction was taken from the
earlier run instead of being made again.

Two things of the rehearsal's own set-up, not of the design, left items
unjudged: the work tree held no synthesized netlist (the run started from
c6's placement), so sign-off's ``size``, ``equiv`` and ``gatesim`` stopped
with "there is no file .../1_2_yosys.v"; and the work tree did not sit
beside the locked targets, so ``lock`` was not applicable. The rehearsal's
sign-off result is therefore SIGNOFF FAIL with those three items in error;
it is not a sign-off of anything.

ECO
---

=========================================  ===================================
step                                       result
=========================================  ===================================
``clk`` on sign-off's slow extraction,     2.866 to 3.684 ns in the ECO's
before balancing                           session (flow constraints)
clock balance (0.45 ns from the latest)    493 buffers towards 3.684 ns
test-mode hold                             269 pins under 0.08 ns, 282 delay
                                           cells
fallback (80% of a slew or capacitance     48 pins, 37 nets buffered at the
limit at any corner)                       driver
antenna margin                             73 nets given 80 diodes; worst gate
                                           pin left 179.16 of 200 (89.6%)
detailed route of the changed nets         0 violations; 0 antenna violations
worst slack in the ECO's session           setup +0.13 ns, hold +0.08 ns
ECO time, six threads                      4,514 s
electrical round                           0 pins over a limit on its
                                           extraction, nothing changed
=========================================  ===================================

Sign-off
--------

All 25 judged checks passed (placement, crossings, coverage, grid, LVS,
DRC, bench, power, parasitics, electrical, slack, corners, IR, exceptions,
clocks, constrained, SDC, routing, mutants, RTL, goals and the rest);
``size``, ``equiv`` and ``gatesim`` stopped as above. Figures, against
release 1.1 (signoff-13) and the targets of release 1.2:

======================================  ==============  ===============  ===========
figure                                  release 1.1     rehearsal, c6    target 1.2
======================================  ==============  ===============  ===========
sign-off's clock latency                5.011 ns        3.443 ns         3.5 ns
clock power, unmixing workload          43.54 mW        28.06 mW         30 mW
total power                             78.95 mW        63.41 mW
setup slack, worst mode and corner      +0.0855 ns      +0.0386 ns       +0.0855 ns
hold slack, worst mode and corner       +0.0280 ns      +0.0457 ns       +0.0280 ns
cell area (sign-off)                    1,811,060 um2   1,732,500 um2
wire                                    6,747,250 um    6,732,880 um
``bench_pixel_cycles``, step cycles     129, 38         129, 38
======================================  ==============  ===============  ===========

Sign-off's clock latency is its ``clock_latency_ns``; on this run it equals
the mean arrival of ``clk`` in shift mode at slow (3.443 ns; in func mode
3.404 ns), and the other clocks' means lie between 3.398 and 3.411 ns.

The setup figure misses the target: the worst path, 0.0386 ns, runs from
``u_aset/g_mac[0].u_mac/scaled[1]`` to
``u_aset/u_wfile/g_column[12].candidate[241]`` at slow in every mode; the
ECO's session had read +0.13 ns after its repair to a margin of 0.1 ns,
and the electrical round's session on the new extraction +0.04 ns. The
launch clock of that path runs through three of the ECO's balance buffers
(``eco_clock_balance_183`` to ``185``, 0.375 ns) behind the group 2 gate
copy of region (1, 2): the ECO's balance of c6's late tail delayed the
launch register by more than the repair after it won back once routed::

    u_clkrst/g_group[2].u_gate/u_cell_region1_2/GCLK   1.991
    eco_clock_balance_183/X (sg13g2_buf_2)             2.120
    eco_clock_balance_184/X (sg13g2_buf_2)             2.233
    eco_clock_balance_185/X (sg13g2_buf_4)             2.365
    ...
    u_aset/g_mac[0].u_mac/scaled[1]/CLK                3.661
    u_aset/u_wfile/g_column[12].candidate[241]/D      11.075  (slack +0.0386)

On c8, whose routed tree has no late tail, the ECO's balance added 2
buffers, so this cause does not carry over; c8's own sign-off slack was
not measured in this session.

Project checks
--------------

===========  =========================================================
check        result
===========  =========================================================
skew         PASS: ``clk`` 0.488, 0.382 and 0.330 ns at slow, typical
             and fast after the ECO; every shift group within 0.6 ns
holdbuf      PASS, 0.37% of standard-cell area (423 cells)
shift IR     PASS, VDD 1.562% (1.952% at 1.25 times), VSS 1.451% at
             139.0 mW (release 1.1: 1.573% at 145.0 mW)
wells        PASS
layout-check stopped: "expected four group gates in u_clkrst"
scan-sim     stopped: the same, in the chain tracer
===========  =========================================================

Both stopped checks traced a register's scan group back to exactly four
group gates, and the regional tree has 49 (the copies at the taps). With
the checks corrected (a group may have several gates, which must share
their enables, commit 6541b52), the layout check passes every item but
one, and the chains and scan simulation pass with their bad inputs
failing as they must. The item that fails is utilization: 50.74% (cells
1,732,498 um2, macros 860,648 um2, core less keep-out 5,111,022 um2)
against 53.0% within 1 point. The regional tree and its smaller balance
took about 78,600 um2 of cells out of the block (release 1.1: 1,811,062
um2, 52.27%), so the outline, sized at RTL freeze for release 1.1's cell
area, is now 4% too large for the utilization target.

What this rehearsal settles and what it does not
------------------------------------------------

The regional tree passes every sign-off check that ran and the project's
skew, hold-buffer, shift IR and well checks; its clock latency and clock
power meet the targets of release 1.2 even with the 493 balance buffers
of c6. It found two faults of the project's own checks on the new
structure (corrected), and two targets that the release run would miss as
things stood: setup slack (+0.0386 against +0.0855 ns) and utilization
(50.74% against 53 +/- 1%).

With release 1.1's synthesized netlist copied into the rehearsal's folder
(the netlist from which c6's placement came), ``signoff run --only
equiv,gatesim,size`` on the same database, with its own output folder,
passed all three: ``size`` 2 of 2, ``equiv`` 6 of 6 (compared with
``scan_en`` and ``test_mode`` at 0, as on release 1.1), ``gatesim`` 24 of
24 (3,784 s). So sign-off reads the copied clock gates as equivalent to
the RTL's single gates, and every sign-off check passed on the rehearsal;
only its set-up kept the whole run from one result.

The same ECO on c8 (reh8)
-------------------------

c8's routed database (zones, ``runs/clock_structure_flow.rst``) went
through the same ECO from the scripts of commit 6541b52 on four threads
(6,157 s), with c8's own ``--only parasitics`` extraction, and then
through sign-off's extraction of the ECO database and the electrical
round. The run was stopped before the sign-off command, which would not
have ended within the session.

=========================================  ===================================
step                                       result
=========================================  ===================================
``clk`` in the ECO's session, slow         2.942 to 3.409 ns before balancing
clock balance (0.45 ns from the latest)    2 buffers (target at most 100)
test-mode hold                             158 pins under 0.08 ns, 167 delay
                                           cells
fallback                                   65 pins, 53 nets buffered
antenna margin                             81 nets given 98 diodes; worst gate
                                           pin left 179.71 of 200 (89.9%);
                                           0 antenna violations
worst slack in the ECO's session           setup +0.10 ns, hold +0.08 ns
electrical round's session, on sign-off's  setup +0.10 ns, hold +0.03 ns;
extraction of the ECO database             0 pins over a slew or capacitance
                                           limit
=========================================  ===================================

On the rehearsal the electrical round's session had read +0.04 ns and
sign-off +0.0386 ns; on c8 it reads +0.10 ns, so without the 493 balance
buffers the setup loss of the rehearsal does not appear. This is the
electrical round's figure, not sign-off's.

