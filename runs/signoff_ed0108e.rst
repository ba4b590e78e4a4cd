Release run at ed0108e
======================

``make signoff NUM_CORES=12`` in a new clone of ed0108e beside the locked
limits, with an empty build folder, started at 08:28 UTC. It is the
second layout of the three RTL mends, and the first with the endmember
SRAMs at the west edge (ed0108e, ``runs/wfile_paths.rst``). The base flow
routed clean, the tree step met setup on the placement estimate, and the
ECO took setup on sign-off's extraction of the routed base from -1.47 ns
to -0.36 ns on its own estimate, where its repair stopped. Once the
changed nets were routed, sign-off's extraction of the ECO database read
setup +0.026 ns and hold +0.016 ns at worst, and the electrical round
found nothing to mend. The checkout was not moved during the run.

Sign-off (run ``signoff-14``) ended ``SIGNOFF FAIL``: 28 checks passed,
among them setup (+0.026 ns), hold (+0.016 ns), electrical, clocks, DRC,
LVS, antenna, IR and the bench, and one failed, ``equiv``. Run alone on
the same database and files, ``equiv`` passed all six of its items
(section Sign-off). The failure is listed in ``signoff/pending`` with a
reason that starts with 'tool:'. The run is not signed off.

Base flow
---------

Synthesis gave the netlist of the release run at 2edad46 bit for bit
(same checksum), and the legal placement is bit for bit that of trial e2
(four threads), so global placement gave the same result at 4 and 12
threads here.

=============================  ============  ====================
stage                          this run      release run, 2edad46
=============================  ============  ====================
synthesis                      2 min 52 s    2 min 57 s
global placement               8 min 56 s    -
placement in all               about 11 min  about 12 min
clock tree                     14 min 51 s   18 min 46 s
global route                   12 min 2 s    8 min 27 s
detailed route (with the       53 min 11 s   46 min 21 s
repair before it)
report and GDS                 about 8 min   about 9 min
sign-off parasitics for ECO    about 28 min  28 min
ECO                            from 10:44
=============================  ============  ====================

=========================================  ==============================
figure                                     this run
=========================================  ==============================
placement, ideal clocks, worst setup, TNS  -0.56 ns, -20.2 ns (77
                                           endpoints)
tree step, placement estimate, after its   setup +0.02 ns, hold +0.05 ns
repair
global route                               no overflow, 29.29% of the
                                           resources, 8,922,859 um
global-route estimate before detailed      -4.69 ns, then -1.78 ns after
routing (repair_design on the global       195 buffers in 131 nets and 29
routes)                                    cells resized; hold -0.48 ns
detailed route                             0 violations, 6,875,992 um, 0
                                           antenna violations left
routed base                                122,486 cells
                                           (``runs/signoff_ed0108e.png``)
=========================================  ==============================

ECO
---

Sign-off's extraction of the routed base, read by the ECO::

    worst slack max -1.47
    worst slack min -0.13
    tns max -28.37
    eco: clk sinks from 2.646 to 3.269 ns slow, 1.205 to 1.583 ns fast before balancing
    clock balance: 738 buffers added towards 3.269 ns at the slow corner
    eco: test-mode hold at port scan_phase 0.046 ns, delay cells at output10898/A
    eco: test-mode hold, 275 pins under 0.08 ns, 302 delay cells
    eco: test-mode hold, 0 pins held short by their func setup slack
    eco: 23 pins over 80% of a slew or capacitance limit, 18 nets buffered at the driver
    [INFO RSZ-0094] Found 129 endpoints with setup violations.
           0* | ... |   -0.811 | ... |    129 | u_aset/u_wfile/g_unit\[6\].g_gate_tail\[1\]...
        final | ... |   -0.577 | ... |    185 | u_aset/a\[271\]$_DFF_P_/D
    [INFO RSZ-0094] Found 185 endpoints with setup violations.
        final | ... |   -0.382 | ... |    152 | u_aset/u_wfile/g_column\[11\].candidate\[136\]$_DFF_P
    worst slack max -0.38
    rebuffer chains: 189 of 189 cells in chains longer than 4 taken out
        final | ... |   -0.362 | ... |     62 | u_aset/u_wfile/g_column\[11\].candidate\[136\]$_DFF_P
    worst slack max -0.36
    worst slack min 0.08
    tns max -7.78
    eco: 2402 nets to route again
    eco: antenna round 1, 24 violations
    eco: antenna round 2, 2 violations
    eco: antenna round 3, 0 violations

The routed base's 122 endpoints under 0 ns on sign-off's extraction (read
in a session of its own, slow corner, ``func``): 15 at
``g_mac[*].u_mac/scaled`` (worst -1.47 ns), 47 W-file ring registers and
17 diagonal entries (-0.41 ns), 11 W-file tail clock gates (-0.51 ns), 10
``s`` and 11 ``a`` registers, and a few more in the units. The worst
two, with cell places in um::

    u_aset/g_mac[5].u_mac/scaled[17]: -1.47 ns
      product_shift[1]$_DFF_P_/Q                 (1,943,   813)
      ... g_mac[5] shifter cells                 (1,385 to 1,489,  616 to 643)
      g_mac[5].u_mac/_4290_ (sg13g2_o21ai_1)     (1,489,   643)   +2.267 ns
      wire45154 .. wire45151 (sg13g2_buf_8)      (2,236, 643) (2,538, 824) (2,210, 873) (1,851, 877)
      g_mac[5].u_mac/scaled[17]$_DFF_P_/D        (1,502,   820)

    u_aset/u_wfile/g_column[11].candidate[136]: -0.41 ns
      g_mac[4].u_mac/scaled[1]$_DFF_P_/Q         (1,862,   627)
      ... subtraction                            (1,858,   650)
      g_mac[4].u_mac/wire45218 .. wire45216      (2,154, 650) (2,490, 809) (2,185, 843)   0.84 ns
      ... subtraction and saturation             (1,860 to 1,718,  816 to 854)
      place34040 .. place34038                   (1,607, 1,013) to (1,326, 1,017)
      g_column[11].candidate[136]$_DFF_P_/D      (1,243, 1,542)

Both run from a unit's cells south of the upper lane bank row (y 688 to
807 um, x 1,257 to 2,325 um) to cells of the same unit north of it, 180
um away, and their routes go round the row's east end, since its 40 um
channels are full: the buffers that the repair before detailed routing put
on those nets (``wire*``) stand at x 2,154 to 2,538 um. After the ECO's
slew and capacitance step (18 nets buffered at their drivers) the worst
endpoint read -0.811 ns at a W-file tail clock gate, so the first path was
no longer the worst, and the setup repair took the rest down to -0.36 ns;
the detour is what is left. On the
placement, five of the eight units sat with most of their cells in the
band between the lanes and the upper bank row (about 8,000 cells there).
Trial e4 (``runs/wfile_paths.rst``) moves both bank rows to the core's
east edge, which opens a corridor of 430 um between the keep-out and the
upper row.

The ECO took 1 h 21 min (10:44 to 12:05 UTC), most of it in the setup
repair and in three rounds of antenna repair and routing; its antenna
margin step gave 65 nets 71 diodes, and no antenna violation was left.

Electrical round
----------------

Sign-off's extraction of the ECO database (``--only parasitics``, which
also runs sign-off's timing), worst slack over each mode's report::

    mode     corner            setup      hold
    func     slow_1p08V_125C   +0.0261    +0.0821
    func     typ_1p20V_25C     +2.4727    +0.0671
    func     fast_1p32V_m40C   +3.0070    +0.0163
    shift    slow_1p08V_125C   +0.0260    +0.0974
    shift    typ_1p20V_25C     +3.2321    +0.0705
    shift    fast_1p32V_m40C   +3.7805    +0.0163
    capture  slow_1p08V_125C   +0.0260    +0.0974
    capture  typ_1p20V_25C     +3.2321    +0.0705
    capture  fast_1p32V_m40C   +3.7805    +0.0163

The round's own session (both corners loaded) read::

    worst slack max 0.03
    worst slack min -0.02
    electrical: 0 pins over the slew or capacitance limit on the extraction
    electrical: 0 drivers sized up, 0 nets buffered
    electrical: 0 nets to route again

The -0.02 ns of hold is that session's reading with both corners loaded,
where a divided clock takes the slow corner's latency up to its divider
at the fast corner too; sign-off's timing, one corner at a time, read
+0.016 ns at worst.

So the ECO's -0.36 ns was its own estimate of the nets that it changed
(the Steiner estimate scaled by 1.5 at the slow corner), and the routed
nets came out faster.

Project checks beside sign-off
------------------------------

On the electrical round's database, as ``make signoff`` runs them beside
the sign-off command::

    holdbuf: PASS  hold buffers 0.41% of standard-cell area: 491 cells, 7410 of 1788848 um2
    layout-check: OPEN: utilization  51.84% (cells 1788848 um2, macros 860648 um2,
                  core less keep-out 5111022 um2) against 53.0% within 1.0 point
    scan-sim: chains PASS (16 chains of 663 to 664 flops); stitched and
              swapped-flop runs passed, the rest still running
    wells: PASS  n-well and buried-layer rules: no marker on the final GDS

Utilization stays under the row in ``signoff/pending``; every other line
of the layout check passed.

Sign-off
--------

``signoff run ... --record`` beside the project checks, started at about
12:57 UTC::

    PASS  lock, design, size, structure, placement, crossings, antenna, drc,
          bench (16 of 16), lvs (13 of 13), grid, coverage, power, gatesim
          (24 of 24), macros, mutants, parasitics, electrical (28 of 28),
          slack (51 of 51), corners, ir, rtl, routing, exceptions,
          constrained, clocks (36 of 36), sdc (33 of 33), goals
    FAIL  equiv        4 of 6 items passed, 3477 s
            fail registers: 10178 of 10634 registers' next states differ from
                 the synthesised netlist: u_apb.answered, u_apb.apb_irq, ...
            fail macros: 13 of 2064 macro inputs differ from the synthesised
                 netlist: u_proj.g_lane[7].u_lane.u_bank.u_macro/A_CLK, ...
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL emu_engine (not signed off): 28 passed; failed: equiv

The ``equiv`` items that failed name every SRAM clock input but the two
endmember SRAMs', and 10,178 registers, the APB registers on their own
clock among them, while its ``clocks`` and ``resets`` items passed for all
10,617 registers. ``signoff run signoff/emu_engine.toml -j 3 --only equiv
-D work=build/flow -D variant=V`` in the same checkout, after the full
run, gave::

    variant      registers read   verdict
    base         10,642           PASS  equiv 6 of 6 items, 96 s
    eco          10,642           PASS  equiv 6 of 6 items, 102 s
    electrical   10,642           PASS  equiv 6 of 6 items, 96 s

The electrical run's exported final netlist (``layout/final.v``) is byte
for byte the full run's, both read the same synthesized netlist
(``base/1_2_yosys.v``, unchanged since 08:30 UTC), and the electrical and
ECO variants' ``6_final.v`` are identical; only the full run read 10,634
registers and found differences. Nothing in the design or the flow
differs between the two readings, so the row in ``signoff/pending`` gives
it as the tool's (``emu_engine:equiv``), with the run alone standing in.
What in the full run made ``equiv`` read otherwise was not found: the
command's own files were not audited.

Figures of the full run (``runs/signoff.csv`` holds them as written by
``--record``)::

    setup slack, worst mode        +0.025963 ns (shift and capture), func +0.02611 ns
    hold slack, worst mode         +0.016267 ns (fast corner)
    clock latency, clock skew      2.971 ns, 0.500 ns
    clock slew, port skew          63.6 ps, 0.193 ns
    power, clock power             62.17 mW, 26.80 mW
    IR drop                        0.3415% (4.098 mV)
    router violations, DRC         0, 0
    wire, vias                     6,876,778 um, 786,109
    placed cells, cell area        124,451, 1,788,848 um2
    logic cells, synthesized       95,524, 101,825
    bench_pixel_cycles, steps      129, 38
    lines, branches                99.58%, 97.32%
    mutants, control mutants       93.3%, 85.0%

Checks after sign-off
---------------------

On sign-off's parasitics, as ``make signoff`` runs them::

    skew: PASS   func clk spread 0.525 ns slow, 0.421 typ, 0.350 fast over 10,478 sinks;
                 shift groups 0.383 to 0.490 ns slow, 0.172 to 0.344 ns fast
    shift_ir: PASS  VDD 17.29 mV, 1.440% at the script's 142.00 mW (1.800% at 1.25 times),
                    VSS 16.90 mV, 1.409% (1.761%)

The skew check also reports 20 SRAM clock pins whose spread to their
capture registers is over 0.2 ns at one corner or mode (review finding
CS-2; it reports them without failing). ``make`` ended with exit status 2
at 14:26:46 UTC, after 5 h 59 min, since sign-off failed.

Sign-off again on the same database (run signoff-15)
----------------------------------------------------

``signoff run signoff/emu_engine.toml -j 3 -D work=build/flow -D
variant=electrical --record`` in a new clone of 696bcd0, whose build
inputs are ed0108e's (only run records, the README and ``signoff/pending``
changed between them), with its build folder linked to this run's, so
that it read this run's databases and files unchanged. It started at 15:09
UTC on 2026-12-27, beside the release run at 696bcd0 (12 threads) and
without the project checks beside it, and took 2 h 49 min::

    PASS  lock, design, size, structure, lvs, drc, equiv, bench (16 of 16),
          crossings, coverage, placement, antenna, grid, parasitics,
          electrical (28 of 28), slack (51 of 51), corners, power,
          constrained, clocks (36 of 36), exceptions, sdc (33 of 33), ir,
          macros, routing, gatesim (24 of 24), rtl, mutants, goals
    PASS  equiv        6 of 6 items passed, 4766 s
            registers: 10642 of 10642 registers' next states proved equal
                       to the synthesised netlist
            macros: 2064 of 2064 macro inputs proved equal to the
                    synthesised netlist
            note: nothing fails under the pending row emu_engine:equiv in
                  signoff 1.6d: remove the row if its fault is mended
    SIGNOFF PASS emu_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every figure that ``--record`` wrote equals this run's, so
``runs/signoff.csv`` did not change. The command's version was 1.6d in
both runs. The two runs differ in their thread count (12 and 3) and in
what ran beside them (the project checks, or the release run's flow); which
of these made ``equiv`` read 10,634 registers in the full run of
signoff-14 is not known.

Not done
--------

- What made ``equiv`` fail inside the full run of signoff-14.
