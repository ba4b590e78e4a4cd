Rehearsal reh: make signoff of release 1.2's flow on the RTL of db0c127
=======================================================================

``make signoff NUM_CORES=10`` in a new checkout of db0c127, with an empty
build folder, from synthesis to the project's checks in one make. It is
the first whole run of release 1.2's flow (regional clock tree with zones,
release 1.1's outline, the ECO with its antenna step, the electrical
round), and the rehearsal of the release run. Its RTL is that of release
1.1, without this session's mends of sum-to-one, of the row layout at 9
and 10 lanes and of STATUS, so it is not the release run of 1.2; its
figures say what the flow does. It ran with ten threads, beside the
session's other runs, so its stage times are not those of twelve threads
on an idle machine.

Sign-off: ``SIGNOFF PASS``
--------------------------

::

    PASS  slack        51 of 51 items passed, 3282 s
    PASS  clocks       36 of 36 items passed, 3954 s
    PASS  routing      6 of 6 items passed, 4223 s
    figures: bench_pixel_cycles=129 bench_step_cycles=38 synth_cells=96462 die_area_um2=5.3235e+06
      core_area_um2=5.1735e+06 cell_area_um2=1.7235e+06 wire_length_um=6.6996e+06 power_mw=62.192
      period_ns=8.47 setup_slack_ns=0.10397 hold_slack_ns=0.029016 ...
    SIGNOFF PASS emu_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every check passed, lock among them (the checkout stood beside the locked
limits). The pending list of db0c127 was empty.

.. list-table::
   :header-rows: 1

   * - figure (sign-off, slow corner unless stated)
     - release 1.1 (signoff-13)
     - reh
     - release 1.2 target
   * - clock latency (``clock_latency_ns``)
     - 5.011 ns
     - 3.199 ns (``scan_clk2`` in shift; ``clk`` 3.175 ns in func)
     - 3.5 ns
   * - clock latency, typical and fast (``clk``, func)
     - -
     - 2.096 ns, 1.472 ns
     -
   * - clock skew (``clock_skew_ns``)
     - 0.422 ns
     - 0.463 ns
     -
   * - clock power, unmixing workload (total)
     - 43.54 mW (78.95)
     - 26.84 mW (62.19)
     - 30 mW
   * - setup, worst mode
     - +0.0855 ns
     - +0.1040 ns (func, shift and capture alike)
     - +0.0855 ns
   * - hold, worst mode and corner
     - +0.0280 ns
     - +0.0290 ns (shift and capture, fast)
     - +0.0280 ns
   * - ECO balance buffers
     - 697
     - 2
     - 100
   * - cell area, placed cells
     - 1,811,063 um2, 121,442
     - 1,723,460 um2, 118,868
     -
   * - IR drop, unmixing workload
     - 0.508% (VSS)
     - 0.377%
     -

Project checks on the same database
-----------------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - skew (sign-off's parasitics)
     - PASS: ``clk`` 0.445 ns slow (3.115 to 3.560 ns), 0.333 typical,
       0.244 fast; ``scan_clk0`` to 3 within 0.231 ns at fast. SRAM pins
       against their capture registers: lane 1's bank 0.224 ns at typical
       (reported, not failed; review finding CS-2)
   * - layout
     - FAIL on utilization alone, 50.56% (cells 1,723,460 um2, macros
       860,648 um2, core less keep-out 5,111,022 um2) against 53% within 1
       point; chains 642 to 643 flops and the chain definition pass
   * - hold buffers
     - PASS, 0.27% of standard-cell area: 302 cells (188
       ``sg13g2_dlygate4sd1_1``, 114 ``sg13g2_dlygate4sd3_1``), 4,590 um2
   * - scan simulation
     - PASS, and the raw scan enable fails as it must
   * - wells
     - PASS, no marker on the final GDS
   * - shift IR
     - PASS at 139.00 mW (typical SPEF of sign-off): VDD 18.81 mV, 1.567%
       (1.959% at 1.25 times), VSS 1.446% (1.807%); limits 1.6% and 2%

Stage times, ten threads
------------------------

=============================  ===============  ==================
stage                          reh              signoff-13 (12)
=============================  ===============  ==================
synthesis                      1 min 45 s       3 min 15 s
placement                      about 9 min      15 min 6 s
clock tree                     11 min 7 s       19 min 42 s
global route (no repair)       6 min 7 s        10 min 55 s
detailed route                 43 min 4 s       64 min 32 s
base flow in all, to GDS       1 h 20 min       2 h 05 min
sign-off parasitics for ECO    about 26 min     32 min 50 s
ECO, its report and GDS        about 57 min     75 min 57 s
sign-off parasitics, ECO db    about 22 min     34 min 27 s
electrical round, report, GDS  about 17 min     about 25 min
sign-off run                   70 min           88 min
start to sign-off's verdict    4 h 35 min       6 h 23 min
start to make's end            4 h 49 min       6 h 41 min
=============================  ===============  ==================

make exited with an error only for the layout check's utilization.

The ECO read ``clk`` from 2.942 to 3.409 ns slow in its own session
before balancing and added 2 balance buffers, 167 test-mode delay cells
and 98 antenna diodes on 81 nets (worst gate pin left at 89.9%); its setup
repair took the routed base from -2.19 ns (the global route repairs no
timing) to +0.10 ns.

Picture
-------

``runs/signoff_rehearsal_db0c127.png``: the electrical database, cells
coloured by unit.

Not done in this run
--------------------

- The RTL mends of this session are not in it; their layout and sign-off
  come with the release run of 1.2.
- ``make views`` was not run on this database.
- Utilization misses, as the pending list of the head states.
