Run signoff-13: SIGNOFF PASS from a clean checkout of 2982301
==============================================================

``make signoff NUM_CORES=12`` in a new worktree of 2982301, with an empty
build folder, from synthesis to the project's checks in one make. It is the
first clean run with the electrical round after the ECO (``make
electrical``, record Electrical round on the routed ECO database), and the
first that ends ``SIGNOFF PASS``.

- Started at 04:09 on 2026-12-25 from a clean checkout of 2982301. The
  checkout was not moved during the run; later commits change only
  records and documents.
- The flow's stages, the ECO and the electrical round ended at 09:04.
  Sign-off on the variant ``electrical`` ended at 10:33 (5,258 s to its
  last check), with the layout, hold-buffer, scan-simulation and wells
  checks beside it; skew and shift IR ran after it on its parasitics, and
  make exited without error at 10:50, 6 h 41 min after the start.

Sign-off: ``SIGNOFF PASS``
--------------------------

::

    PASS  electrical   28 of 28 items passed, 3554 s
    PASS  slack        51 of 51 items passed, 3569 s
    PASS  clocks       36 of 36 items passed, 4635 s
    PASS  routing      6 of 6 items passed, 5258 s
    figures: bench_pixel_cycles=129 bench_step_cycles=38 synth_cells=96462 die_area_um2=5.3235e+06
      core_area_um2=5.1735e+06 cell_area_um2=1.8111e+06 wire_length_um=6.7473e+06 power_mw=78.95
      period_ns=8.47 setup_slack_ns=0.085443 hold_slack_ns=0.027982 timed_endpoints=75903
      exceptions=17 excepted_endpoints=286 max_delays_ns=8.47
    SIGNOFF PASS emu_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The 29 checks that passed: lock, design, size, structure, bench, crossings,
coverage, equiv, gatesim, lvs, placement, antenna, power, mutants, grid,
macros, drc, parasitics, electrical, slack, corners, ir, rtl, clocks,
constrained, exceptions, sdc, routing, goals. The pending list was empty
during the run.

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - signoff-12 (9dfb832, ECO database)
     - signoff-13 (2982301, electrical database)
   * - setup, slow corner
     - func +0.0855 ns; shift, capture +0.0854 ns
     - func +0.0855 ns; shift, capture +0.0854 ns
   * - hold, every corner
     - +0.028 ns (fast)
     - +0.0280 ns (func fast)
   * - slew, capacitance, fanout
     - capacitance over at 1 pin (``u_aset/_19750_/X``, 303.4 fF)
     - none over; worst capacitance ``place39014/X`` 293.4 fF (limit
       300), worst slew ``u_ingress/u_pixbuf/u_macro/A_DIN[8]`` 0.511 ns
       (limit 0.595)
   * - clock slew
     - 70.5 ps
     - 70.5 ps (limit 150)
   * - port register skew
     - clk 0.104 ns
     - clk 0.104 ns (limit 0.5); scan_clk1 0.151 ns (limit 1.016)
   * - clock latency, clock skew (sign-off's figures)
     - 5.011 ns, 0.422 ns
     - 5.011 ns, 0.422 ns
   * - power, unmixing workload
     - 78.9 mW (clock 43.5)
     - 78.95 mW (clock 43.54)
   * - IR drop, unmixing workload
     - VSS 0.508%, VDD 0.410%
     - VSS 0.508%, VDD 0.410% (limit 1.6%)
   * - placed cells, cell area
     - 121,442, 1,811,062 um2
     - 121,442, 1,811,063 um2
   * - wire
     - 6,748,007 um
     - 6,747,251 um, 751,267 vias
   * - DRC, LVS, routing, antenna
     - clean
     - clean (0 router violations)

Project checks on the same database
-----------------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - layout
     - PASS, utilization 52.27% over the core less the keep-out (53%
       within 1 point); 16 chains through 10,273 scan flops, 642 to 643
       flops, 3 crossings through lockup latches
   * - hold buffers
     - PASS, 1.16% of standard-cell area: 1,383 cells (849
       ``sg13g2_dlygate4sd1_1`` test-mode delay cells, 534
       ``sg13g2_dlygate4sd3_1`` hold cells), 21,043 um2
   * - scan simulation
     - PASS, all 16 chains shift and capture in the final netlist; the
       three spoiled inputs fail as they must (two flops swapped, a
       lockup latch wired upward, the raw scan enable)
   * - wells
     - PASS, no marker on the final GDS
   * - skew (sign-off's parasitics)
     - PASS: clk 0.443 ns slow (5.008 at
       ``u_aset/g_mac[4].u_mac/base_held[7]`` to 5.451 at
       ``u_aset/g_mac[3].u_mac/operand_tag[4]``), 0.246 ns typical, 0.194
       ns fast; scan_clk0 to 3 from 0.153 to 0.443 ns (limit 0.6 ns)
   * - shift IR (sign-off's typical SPEF)
     - PASS: 145.00 mW; VDD 18.88 mV, 1.573% (1.966% at 1.25 times), worst
       at (2,419.5, 1,818.5) um on Metal1; VSS 1.460% (1.825%). Limits
       1.6% and 2%
   * - four-state run (RTL, ``make ci-fourstate`` steps, by hand in a
       checkout of 2982301)
     - PASS, and the copy without the ``scan_phase`` reset fails with 9
       unknown control outputs, as it must

Repeats exactly
---------------

The flow's inputs are those of run ``signoff-12`` (9dfb832) with the
electrical round added after the ECO, and every stage that both runs have
gave the same result at 12 threads:

==============================  =========================================
database                        signoff-12 and signoff-13
==============================  =========================================
synthesized netlist             same SHA-1 (``1_2_yosys.v``, 89402eb1)
routed and filled base          same SHA-1 (``5_3_fillcell``, c6a025ec)
ECO's ``6_1_fill.odb``          same SHA-1 (c2292fb2)
electrical round's database     same SHA-1 as the trial's (083018d6)
==============================  =========================================

Only the global route's ``.odb`` differs in its SHA-1; its log is the same
line for line apart from times and the worktree's path, and the detailed
route that follows it gave the same database. The ECO's log is the same
line for line (``eco:`` lines, slack, repair counts and router passes).

The electrical round
--------------------

On sign-off's extraction of the ECO database (``--only parasitics`` with
its own ``--out``)::

    worst slack max 0.09
    worst slack min 0.03
    electrical: 1 pins over the slew or capacitance limit on the extraction
    electrical: u_aset/_19750_ sg13g2_a21o_1 to sg13g2_a21o_2
    electrical: 1 drivers sized up, 0 nets buffered
    electrical: 4 nets to route again
    [INFO DRT-0199]   Number of violations = 0.
    electrical: antenna round 1, 0 violations

Stage times, 12 threads
-----------------------

=============================  ==========
stage                          time
=============================  ==========
synthesis                      3 min 15 s
floorplan and grid             57 s
placement                      15 min 6 s
clock tree                     19 min 42 s
global route (no repair)       10 min 55 s
detailed route                 64 min 32 s
fill, finish, final report     10 min 27 s
sign-off parasitics for ECO    32 min 50 s
ECO                            66 min 40 s
ECO report and GDS             9 min 17 s
sign-off parasitics, ECO db    34 min 27 s
electrical round               16 min 11 s
its report and GDS             about 9 min
sign-off run                   88 min (5,258 s to its last check)
skew and shift IR after it     18 min
=============================  ==========

Hand-off views
--------------

``make -j4 views NUM_CORES=1 FLOW_VARIANT=electrical
SIGNOFF_OUT=build/signoff/full`` in the run's checkout, beside skew and
shift IR, about 35 minutes (``views.txt``, shortened)::

    PASS  sign-off run         sign-off 1.6d read this database (SHA-256 among its inputs), verdict PASS
    PASS  GDS                  784212 cells placed as in the database, 4 SRAM masters with their layout
    PASS  scan chains          16 chains, 642 to 643 flops, 3 lockup latches, all 10273 scan flops of the database
    PASS  LEF                  MACRO emu_engine 2730 x 1950 um, 193 pins
    PASS  IR unmixing          78.95 mW, VDD 0.512% at 1.25 times PASS, VSS 0.636% at 1.25 times PASS
    PASS  IR scan shift        145.00 mW, VDD 1.966% at 1.25 times PASS, VSS 1.825% at 1.25 times PASS
    PASS  timing func slow     setup 0.086 ns (0 endpoints), hold 0.096 ns (0 endpoints)
    PASS  timing func fast     setup 2.693 ns (0 endpoints), hold 0.028 ns (0 endpoints)
    PASS  timing capture fast  setup 3.631 ns (0 endpoints), hold 0.028 ns (0 endpoints)
    PASS  SPEF slow            *DESIGN emu_engine, 120600 nets (120600 routed in the database)

Each Liberty view was written in a session with one corner loaded and
without the input driving cell.

Picture
-------

``runs/signoff_2982301.png``: the electrical database, cells coloured by
unit, with the SRAMs, the keep-out, the pins and the supply taps.

Not done in this run
--------------------

- The ECO's fallback still picks its nets at the bare limit, not at the
  20% margin of ``repair_design`` (record Electrical round on the routed
  ECO database); the electrical round caught the one net that this left.
- The kit's extra DRC rules and density were not run, as sign-off notes
  (``decks.extra_rules`` is false in a design of over 10,000 cells), and
  the SRAMs are black boxes to the deck.
