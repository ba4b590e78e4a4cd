Release run at 696bcd0 (release 1.2)
====================================

``make signoff NUM_CORES=12`` in a new clone of 696bcd0 beside the locked
limits, with an empty build folder, started at 15:06 UTC on 2026-12-27
and ended at 19:00 UTC with exit status 0 (3 h 54 min). The build inputs
of 696bcd0 are those of ed0108e: between the two commits only run
records, the README and ``signoff/pending`` changed. The run is the third
layout of the three RTL mends and repeats run signoff-14
(``runs/signoff_ed0108e.rst``) bit for bit. For its first 2 h 49 min, the
sign-off command also ran at three threads on signoff-14's database
(run signoff-15, in the same record). The checkout was not moved during
the run.

Sign-off (run ``signoff-16``) ended ``SIGNOFF PASS`` with 29 checks
passed and none failed; every project check passed on the same database
but the layout check, which failed on utilization alone (51.84%, under
its row in ``signoff/pending``).

The same databases
------------------

MD5 of each result against signoff-14's::

    base/1_2_yosys.v         768b2ffdabb784a23b0b50dd935eb6f9   same
    base/3_place.odb         3257df4cde945c9c9936864c3206ae09   same
    base/4_cts.odb           4b40596d64a5e1c31b6e22f585d3e1ea   same
    base/5_route.odb         e14da647ae854e9cba5f587440649032   same
    base/6_final.odb         6eed9111db59456ae3faa93790ecdf4e   same
    eco/6_final.odb          7d807cd91f5a4018c23f9887995f5cfa   same
    eco/6_final.v            107e3843dacc52c371b99c7875286a05   same
    electrical/6_final.odb   65cad31bc42a5d4ad9d57eb0078b5c6a   same

So every figure of the base flow, the ECO and the electrical round in
signoff-14's record stands for this run too: placement -0.56 ns on ideal
clocks, the tree step +0.02 ns, the estimate before detailed routing
-4.69 ns and -1.78 ns after repair on the global routes, 0 router
violations, ``clk`` from 2.646 to 3.269 ns slow on sign-off's extraction
of the routed base, 738 balance buffers, 302 test-mode delay cells, the
ECO's estimate ending at -0.36 ns, and no change in the electrical round.
The log of this run gives the same lines.

Stage times (file times of the logs)::

    synthesis                                   2 min 20 s
    placement (global placement 8 min 7 s)      about 10 min
    clock tree                                  10 min
    global route                                8 min
    detailed route, with the repair before it   34 min
    report and GDS                              6 min
    sign-off parasitics for the ECO             18 min
    ECO, report and GDS                         62 min
    sign-off parasitics for the electrical      17 min
    electrical round, report and GDS            11 min
    sign-off                                    46 min (18:05 to 18:51)
    skew and shift IR                           9 min

signoff-14 took 5 h 59 min on a machine that also ran placement trials.

Sign-off
--------

``signoff run ... --record`` beside the project checks, at 12 threads, as
in signoff-14::

    PASS  lock, design, size, structure, crossings, placement, antenna, grid,
          bench (16 of 16), lvs (13 of 13), coverage, drc, equiv (6 of 6),
          power, parasitics, electrical (28 of 28), slack (51 of 51),
          corners, ir, macros, mutants, clocks (36 of 36), constrained,
          exceptions, sdc (33 of 33), gatesim (24 of 24), routing, rtl, goals
    N/A   frozen, rebuilt, levels, faults, record
    SIGNOFF PASS emu_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``equiv`` read 10,642 registers and proved every item, as signoff-15 did
and as the run alone did after signoff-14 (``registers``: 10642 of 10642
next states; ``macros``: 2064 of 2064 inputs). It passed 1,857 s into the
run, against 3,477 s for the failing reading in signoff-14. Its note
said that nothing fails under the pending row ``emu_engine:equiv``, and
the row is taken out. Why signoff-14's full run read 10,634 registers is
not known; it did not happen again at 3 or 12 threads.

Figures, as ``--record`` wrote them to ``runs/signoff.csv`` (the same
values as signoff-14's) and as ``report.json`` gives them::

    setup slack, worst mode        +0.025963 ns (shift and capture), func +0.02611 ns
    hold slack, worst mode         +0.016267 ns (fast corner, every mode)
    slew, capacitance              0 pins over; worst slew 0.4853 ns at an SRAM
                                   input (limit 0.5952), worst capacitance 50.24 fF
                                   at an SRAM output (limit 64)
    clock latency, clock skew      2.971 ns, 0.500 ns
    clock slew                     63.6 ps (limit 150)
    port skew                      clk 0.166 ns, apb_pclk 0.014 ns, shift groups
                                   0.125 to 0.193 ns, slow corner
    power, clock power             62.17 mW, 26.80 mW (workload, typical corner)
    IR drop                        VSS 0.3415%, VDD 0.319% (limit 1.6%)
    router violations, DRC         0, 0
    wire, vias                     6,876,778 um, 786,109
    placed cells, cell area        124,451, 1,788,848 um2
    logic cells, synthesized       95,524 (at most 96,000), 101,825
    bench_pixel_cycles, steps      129, 38
    lines, branches                99.58%, 97.32%
    mutants, control mutants       28 of 30 (93.3%), 17 of 20 (85%)
    rtl                            37 of 34,004 compare points rest on 64 random
                                   runs of 20,000 cycles, with no difference

Project checks
--------------

Beside sign-off::

    holdbuf: PASS  hold buffers 0.41% of standard-cell area: 491 cells, 7410 of 1788848 um2
    wells: PASS    n-well and buried-layer rules: no marker on the final GDS
    layout-check:  every line passed but one:
                   open utilization 51.84% (cells 1788848 um2, macros 860648 um2,
                   core less keep-out 5111022 um2) against 53.0% within 1.0 point
                   scan chains: 16 chains through 10613 scan flops, 663 to 664
                   flops, 3 crossings down through lockup latches
    scan-sim: PASS chains 16 of 16 traced in the final netlist; shift and capture
                   runs passed, and each of the three bad inputs failed as it must

After sign-off, on its parasitics::

    skew: PASS     func clk spread 0.525 ns slow, 0.421 typ, 0.350 fast over 10,478 sinks;
                   shift groups 0.383 to 0.490 ns slow
    shift_ir: PASS VDD 17.29 mV, 1.440% at the script's 142.00 mW (1.800% at 1.25 times),
                   VSS 16.90 mV, 1.409% (1.761%)

The skew check reports 20 SRAM clock pins, over its modes and corners,
whose spread to their capture registers is over 0.2 ns (0.213 to 0.318
ns; review finding CS-2), without failing on them.

Layout picture
--------------

``runs/signoff_696bcd0.png``: the final (electrical) database, 123,741
cells by unit (``flow/layout_image.tcl`` and ``flow/unit_cells.py``).

Release bars
------------

``signoff run signoff/emu_engine.toml -j 12 --release -D work=build/flow
-D variant=electrical`` on the same database, in the run's checkout moved
to 787c1fc (documents and run records only since 696bcd0), started at
19:43 UTC and took 52 minutes::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS emu_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults

Under the release bars ``record`` compares the run's figures with
``runs/signoff.csv`` and passed; every other check gave the verdict that
it gave in signoff-16. Its note on DRC says that the kit's extra rules were
not run, as in signoff-16.

Hand-off views
--------------

``make -j4 views NUM_CORES=1 FLOW_VARIANT=electrical
SIGNOFF_OUT=build/signoff/full`` in the run's checkout, started at 18:55
UTC beside the skew and shift IR checks, took 17 minutes and exited 0;
``views.txt`` held 25 lines, each PASS (Integration notes, What was run).

Strict antenna reading
----------------------

The stricter reading of the kit's antenna deck (a diode counts on a layer
only if the partial net up to that layer holds it; made at run time from
the kit's ``antenna.drc`` by the three substitutions of
``runs/antenna_strict_2982301.rst``) on the electrical variant's
``6_final.gds`` (SHA-256 ``7cd43104...``, the one among sign-off's
inputs)::

    klayout -b -r strict.drc -rd input=6_final.gds -rd topcell=emu_engine \
        -rd report=antenna_strict.lyrdb -rd threads=4

It took 36 min 33 s on one core, evaluated every rule of the deck (31
categories, Ant.a to Ant.i, Metal1 to TopMetal2 and Via1 to TopVia2), and
wrote 0 markers, where release 1.1's GDS gave 28 (three gates). The kit's
own deck was not run on this GDS. The report was written beside the GDS
(the deck resolves a relative ``report`` path from the input's folder) and is kept outside
the repository.

Not done
--------

- Utilization stays open (``signoff/pending``).
