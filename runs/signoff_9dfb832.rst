Run signoff-12: the whole flow from a clean checkout, one capacitance miss left
===============================================================================

``make signoff NUM_CORES=12`` in a new worktree, from synthesis to the
project's checks, in one make. It is the first whole run since
``signoff-3`` that started from a clean checkout and ended.

- Started at 21:08 on 2026-12-24 from a clean checkout of d4c9cd2, with an
  empty build folder.
- At 22:12, during detailed routing, the checkout was moved to 9dfb832.
  That commit changes only the project's skew and shift IR checks, the two
  view scripts, a new SPEF reader that they source, the documents and
  ``signoff/pending`` (``runs/spef_divider.rst``). No flow stage reads any
  of them; the checks run after sign-off, and sign-off reads the pending
  list at its end. So every stage of this run is that of a clean checkout
  of 9dfb832, and the run's figures are those of 9dfb832.
- Ended at 02:19 on 2026-12-25 (sign-off's last check at 02:08), 5 h 11 min
  after the start; make exited with an error because shift IR failed.

Sign-off: ``SIGNOFF FAIL``, 28 checks passed, one failed
---------------------------------------------------------

::

    FAIL  electrical   25 of 28 items passed, 3070 s
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_aset/_19750_/X 303.4 fF (at most 300)
            fail capacitance/shift/slow_1p08V_125C: 1 pins over; worst u_aset/_19750_/X 303.4 fF (at most 300)
            fail capacitance/capture/slow_1p08V_125C: 1 pins over; worst u_aset/_19750_/X 303.4 fF (at most 300)
    PASS  slack        51 of 51 items passed, 3079 s
    PASS  clocks       36 of 36 items passed, 3999 s
    PASS  routing      6 of 6 items passed, 4527 s
    SIGNOFF FAIL emu_engine (not signed off): 28 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults, record

Every other check passed: lock, design, size, structure, bench, crossings,
placement, antenna, coverage, grid, power, equiv, lvs, gatesim, mutants,
macros, ir, drc, parasitics, corners, rtl, exceptions, constrained, sdc,
goals. The pending list held no sign-off row during the run.

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - signoff-10 (ECO of 0799f28 on signoff-8's base)
     - signoff-12 (9dfb832, clean)
   * - setup, slow corner
     - func -0.067 ns (3 endpoints); shift, capture +0.003
     - func +0.0855 ns; shift, capture +0.0854 ns
   * - hold, every corner
     - +0.030 ns (func fast)
     - +0.028 ns (fast, ``u_proj/g_lane[5].u_lane/u_bank/u_macro/A_ADDR[7]``)
   * - slew, capacitance, fanout
     - slew over at 2 pins
     - capacitance over at 1 pin (303.4 fF against 300); slew and fanout met
   * - clock slew
     - 66.6 ps
     - 70.5 ps (limit 150)
   * - port register skew, clk
     - 0.129 ns
     - 0.104 ns (limit 0.5)
   * - clock latency, clock skew (sign-off's figures)
     - 4.959 ns, 0.486 ns
     - 5.011 ns, 0.422 ns
   * - power, unmixing workload
     - 79.2 mW (clock 43.5)
     - 78.9 mW (clock 43.5)
   * - IR drop, unmixing workload
     - 0.473%
     - VSS 0.508%, VDD 0.410% (limit 1.6%)
   * - placed cells, cell area
     - 126,334, 1,898,938 um2
     - 121,442, 1,811,062 um2
   * - wire
     - 6,947,603 um
     - 6,748,007 um, 751,250 vias
   * - DRC, LVS, routing, antenna
     - clean
     - clean (590 KLayout rules; 0 router violations; 0 antenna)

The capacitance miss
--------------------

``u_aset/_19750_`` is an ``sg13g2_a21o_1`` (limit 300 fF at the slow
corner) that drives ``u_aset/mac_coef[104]`` to one scan flop; the net has
no antenna diode. Sign-off's extraction of the routed base database (before
the ECO, ``eco_parasitics``) gives the net 0.2524 in SPEF units
(``*C_UNIT 1.12 PF``), 283 fF; after the ECO it gives 0.2685, 301 fF of
wire, with the flop's pin 303.4 fF. The driver is the same cell at the same
place in both databases, so the ECO's rerouting lengthened the net by about
16 fF. The ECO runs ``repair_design -cap_margin 20`` twice; on sign-off's
extraction of the base (283 fF) a 20% margin should have flagged the pin,
and the log does not show whether it was seen. This is not traced.

A probe session after the run (slow Liberty, the ECO's renaming of
escaped names, sign-off's slow SPEF read with ``flow/extracted_parasitics.tcl``,
``report_net`` and ``report_check_types -max_capacitance``) read:

===========================  ==================  ==================
``u_aset/mac_coef[104]``     base database       ECO database
===========================  ==================  ==================
wire capacitance             282.7 fF            300.8 fF
with the flop's pin          285.3 fF            303.4 fF
capacitance misses (300 fF)  54 pins             this pin only
===========================  ==================  ==================

The driver stands at (1,253, 1,109) um and its one load,
``u_aset/g_mac[6].u_mac/operand_coef[8]``, at (1,257, 667) um: a 442 um
run that the base extraction gives 0.64 fF a micron. The 54 misses on the
base database are what the ECO's repair starts from, and none of them is
left after it; this pin, under the limit there, is the only miss after. A plausible cause,
not shown, is that ``repair_design`` judged this net on a Steiner estimate
of the 442 um run rather than on its extracted 285 fF. The fix in view is a
scripted electrical round on the routed ECO database, on sign-off's
parasitics of that database; it has not been written or run.

Project checks on the same database
-----------------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - skew (``make signoff``, sign-off's parasitics)
     - PASS: clk 0.443 ns slow (5.008 at ``u_aset/g_mac[4].u_mac/base_held[7]``
       to 5.451 at ``u_aset/g_mac[3].u_mac/operand_tag[4]``), 0.246 ns
       typical, 0.194 ns fast; scan_clk0 to 3 0.153 to 0.443 ns at every
       corner (limit 0.6 ns). Every session read its SPEF whole (860
       drivers without parasitics, none loaded).
   * - shift IR (``make signoff``)
     - FAIL: the check read the flow's ``6_final.spef``, which OpenROAD
       writes with ``/`` as its divider; read back into the flat database
       3,037 loaded nets (the tree builder's clock nets among them) have no
       parasitics, and the new reader stopped the check. No figure.
   * - shift IR (``make shift-ir`` by hand on the same database, sign-off's
       typical SPEF, at 9dfb832)
     - PASS: 145.00 mW; VDD 1.573% (1.966% at 1.25 times), worst at
       (2,419.5, 1,818.5) um; VSS 1.460% (1.825%). Limits 1.6% and 2%.
   * - hold buffers (``make signoff``)
     - PASS, 0.48%: but this counted only the ``hold<N>`` cells of
       ``repair_timing`` (534), and left out the flow's own test-mode delay
       cells (84 ``test_hold_<N>`` after the tree, 765 ``eco_test_hold<N>``
       in the ECO). With those counted (check of commit 670ed72, run by
       hand): 1.16%, 1,383 cells, 21,043 um2; with ``--limit-pct 1.0`` the
       same check fails, as it must.
   * - layout
     - PASS, utilization 52.27% over the core less the keep-out (53% within
       1 point); 16 chains, 642 to 643 flops
   * - scan simulation
     - PASS (and its bad input fails as it must)
   * - wells
     - PASS, no marker

The shift IR target of ``make signoff`` now runs after sign-off on its
typical SPEF, beside skew (commit 670ed72).

Stage times, 12 threads
-----------------------

=============================  ==========
stage                          time
=============================  ==========
synthesis                      3 min 36 s
floorplan and grid             43 s
placement                      14 min 36 s
clock tree                     18 min 20 s
global route (no repair)       9 min 23 s
detailed route                 58 min 55 s
fill, finish, GDS merge        51 s
final report (flow's)          12 min 27 s
sign-off parasitics for ECO    33 min (extraction 2 min; ``--only parasitics`` also runs the timing)
ECO                            60 min
ECO report and GDS             about 14 min
sign-off run                   72 min (4,527 s to its last check)
skew (after sign-off)          about 11 min
=============================  ==========

The base flow took 7,089 s. Global route had no overflow (Metal2 44.85%,
Metal3 42.66%); detailed route ended with 0 violations and 0 antenna
violations on 6,786,307 um.

The tree and the ECO
--------------------

After the tree: 5 clock gates buffered, 1,865 balance buffers towards
4.133 ns (slow) and 2.239 ns (fast), 385 hold buffers and 84 test-mode
delay cells; setup -0.05 ns and hold +0.05 ns on the placement estimate.

The ECO read sign-off's parasitics of the routed base (860 drivers without
parasitics, none loaded)::

    eco: clk sinks from 3.950 to 5.102 ns slow, 1.702 to 2.359 ns fast before balancing
    clock balance: 697 buffers added towards 5.102 ns at the slow corner
    worst slack max -2.32
    eco: test-mode hold, 742 pins under 0.08 ns, 765 delay cells
    eco: 15 nets buffered at the driver
    worst slack max 0.11
    worst slack min 0.08
    eco: 3448 nets to route again
    eco: antenna round 1, 67 violations
    eco: antenna round 2, 1 violations
    eco: antenna round 3, 0 violations

Setup went from -0.892 ns (after the balance and the slew repair) to
+0.106 ns by 22 resized cells, 9 buffers and 7 pin swaps; hold from -0.131
to +0.080 ns with 15 hold buffers. Sign-off then read +0.085 ns setup and
+0.028 ns hold: the ECO's setup figure held to 21 ps after routing.

The routed tree before the ECO spreads clk by 1.15 ns at the slow corner
(3.950 to 5.102 ns, the ECO's reading of sign-off's parasitics), where
the tree step left 4.133 ns everywhere on the placement estimate; the
latest sinks are multiply-accumulate registers of the active-set unit.
The ECO's balance brings the spread within the project's limit (skew
above) at the cost of 697 buffers.

Picture
-------

``runs/signoff_9dfb832.png``: the ECO database, cells coloured by unit,
with the SRAMs, the keep-out, the pins and the supply taps.

Hand-off views
--------------

``make -j5 views NUM_CORES=1 FLOW_VARIANT=eco SIGNOFF_OUT=build/signoff/full``
in the run's checkout, after the run, about 25 minutes (``views.txt``,
shortened)::

    PASS  sign-off run         sign-off 1.6d read this database (SHA-256 among its inputs), verdict FAIL
    PASS  GDS                  784212 cells placed as in the database, 4 SRAM masters with their layout
    PASS  scan chains          16 chains, 642 to 643 flops, 3 lockup latches, all 10273 scan flops of the database
    PASS  LEF                  MACRO emu_engine 2730 x 1950 um, 193 pins
    PASS  IR unmixing          78.95 mW, VDD 0.512% at 1.25 times PASS, VSS 0.636% at 1.25 times PASS
    PASS  IR scan shift        145.00 mW, VDD 1.966% at 1.25 times PASS, VSS 1.825% at 1.25 times PASS
    PASS  timing func slow     setup 0.086 ns (0 endpoints), hold 0.096 ns (0 endpoints)
    PASS  timing func fast     setup 2.693 ns (0 endpoints), hold 0.028 ns (0 endpoints)
    PASS  timing shift slow    setup 0.085 ns (0 endpoints), hold 0.096 ns (0 endpoints)
    PASS  timing capture fast  setup 3.631 ns (0 endpoints), hold 0.028 ns (0 endpoints)
    PASS  SPEF slow            *DESIGN emu_engine, 120600 nets (120600 routed in the database)
    views: PASS, list in build/views/eco/views.txt

The scan-shift IR view is the same check as the by-hand run above (same
database, SPEF and script), and gives the same figures.
