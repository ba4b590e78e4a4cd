Second and third full passes, flow scripts 8850f6d and a540019
==============================================================

Both runs keep the RTL of 0c426e5 and the outline of 2,730 x 1,950 um. They
ran side by side in work trees of their own on one machine of 15 cores.

* Run signoff-2: ``make gds NUM_CORES=8`` on a clean checkout of 8850f6d,
  synthesis to GDS in 7,655 s of stage time. Its ECO (eco-2) ran later with
  the ECO script of 9377c2e.
* Run signoff-3: the flow of a540019, which takes rebuffer chains out after
  the tree and after global routing (R3-6 in the Design review). Synthesis,
  floorplan and placement were taken over from signoff-2, whose inputs were
  the same file for file; the tree step onward ran with ``NUM_CORES=6``
  (8,095 s of stage time counted from synthesis). Then ``signoff run
  signoff/emu_engine.toml --record`` on its base variant, without an ECO,
  and the project's checks (``make layout-check chains skew holdbuf
  shift-ir scan-sim wells STAGE=6_final``).

.. image:: signoff_a540019.png

The picture is the routed and filled database of signoff-3.

Tree
----

The tree step is the same in both up to its last repair: ``clk`` balanced to
5.432 to 5.721 ns slow and 2.425 to 2.830 ns fast, 154 test-mode hold pins
with 153 delay cells. Read after the step with one corner a session
(``flow/report_timing.tcl``, func, slow corner, placement parasitics):

===========================  ======================  ======================
item                         signoff-2 (8850f6d)     signoff-3 (a540019)
===========================  ======================  ======================
func setup                   -2.192 ns, TNS -65.0    -0.384 ns, TNS -13.8
cells, area                  119,370, 1,797,914 um2  119,056, 1,797,337 um2
rebuffer chains taken out    none                    299 cells
===========================  ======================  ======================

On signoff-2 the worst path ran through 55 ``sg13g2_buf_1`` rebuffer cells in
series in ``u_aset/g_mac[3].u_mac``, from ``scaled[1]`` to the W register
file (6.1 ns of buffers)::

    13.796 ^ u_aset/g_mac[3].u_mac/rebuffer43203/X (sg13g2_buf_1)
    15.387 ^ u_aset/u_wfile/g_column[10].candidate[196]$_DFF_P_/D
    -2.192   slack (VIOLATED)

The flow's own session with both corners loaded read -1.107 ns there, so its
repair did not see how bad the path was. In a trial session on that tree the
resizer's ``remove_buffers`` took out 10 of the 299 chained cells and left
-2.192 ns; bypassing them by odb read -0.424 ns at once and -0.413 ns after
a repair without rebuffering.

On signoff-3 the worst path after the tree goes through an ``o21ai_1`` in
``u_aset/g_mac[3].u_mac`` that drives 88 fF at 1.34 ns of slew, where a
chain had been, and the capture clock of the W register file arrives 0.59 ns
before the launch clock of the multiply-accumulate lane.

Global and detailed routing
---------------------------

=====================================  ======================  ======================
item                                   signoff-2               signoff-3
=====================================  ======================  ======================
global route overflow                  0                       0 (Metal2 44.7%,
                                                               Metal3 42.9%)
flow's repair after global route,      -1.127 ns               -1.016 ns
setup (both corners in one session)
hold after global route (flow's        -0.534 ns at            -0.490 ns at
constraints, scan enable free)         scan data inputs        scan data inputs
rebuffer chains after global route     not taken out           13 cells
detailed route wire, violations        6,936,943 um, 0         6,917,330 um, 0
=====================================  ======================  ======================

The first attempt of signoff-3's global-route hook repaired timing after the
bypass and stopped with ``EST-0104`` (inconsistent parasitics state); the
hook now bypasses the chains without a repair after them (a540019), and
global routing ran again from the tree.

Sign-off of signoff-3
---------------------

=============  ========  =====================================================
check          verdict   figure or first failing line
=============  ========  =====================================================
lock           pass
design         pass
size           pass
structure      pass
bench          pass      16 of 16 runs
crossings      pass
placement      pass
coverage       pass
antenna        pass
lvs            pass      SRAMs as the kit's black boxes
drc            open      TM1.b 50, TV1.a 46, TV1.b 63 markers; no NW.b1
grid           pass
parasitics     pass
electrical     open      slow: 6 pins over slew, 24 over capacitance, 1 over
                         fanout
slack          open      setup -0.874 ns func, -0.762 ns shift and capture
                         (slow); hold -0.140 ns (fast) in every mode
corners        pass
power          pass      81.3 mW at the unmixing workload
equiv          pass
mutants        pass
gatesim        pass      24 of 24
rtl            open      9,424 of 9,576 registers' next states differ
ir             pass      VDD 0.43%, VSS 0.50% at the unmixing workload
macros         pass
=============  ========  =====================================================

The tool's lines::

    fail setup/func/slow_1p08V_125C: -0.87373 ns (at least 0), u_aset/s_block[1]$_SDFFCE_PP0P_/Q to u_aset/g_mac[6].u_mac/operand_data[9]$_DFF_P_/D; 169 of 21318 endpoints miss, by 58.82 ns in all
    fail setup/shift/slow_1p08V_125C: -0.76232 ns (at least 0), u_aset/g_mac[3].u_mac/base_held[0]$_DFF_P_/Q to u_aset/u_wfile/g_column[10].candidate[202]$_DFF_P_/D; 117 of 21338 endpoints miss, by 42.8 ns in all
    fail setup/capture/slow_1p08V_125C: -0.76235 ns (at least 0), same path; 117 of 31729 endpoints miss
    fail hold/func/fast_1p32V_m40C: -0.14015 ns (at least 0), u_proj/edge_band[2]$_DFF_P_/Q to u_proj/sum_slot[0]$_DFFE_PN0P_/SCD; 37 of 21287 endpoints miss, by 1.239 ns in all
    fail hold/func/typ_1p20V_25C: -0.054952 ns (at least 0), same path; 6 of 21287 endpoints miss
    fail hold/shift/fast_1p32V_m40C: -0.14014 ns, same path; 27 of 21338 endpoints miss
    fail slew/func/slow_1p08V_125C: 6 pins over; worst u_aset/u_wfile/g_column[13].candidate[39]$_DFF_P_/SCD 2.747 ns (at most 2.507)
    fail capacitance/func/slow_1p08V_125C: 24 pins over; worst place33802/X 416.1 fF (at most 300)
    fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_0_u_proj/g_lane[6].u_lane/datapath_clk/X 16 (at most 8)
    fail rule/TM1.b: 50 of '5.22. TM1.b: Min. TopMetal1 space or notch: 1.64 um.' at (265.36, 93.50), (265.36, 275.00), (265.36, 475.00) and 47 more
    fail rule/TV1.a: 46 of '5.21. TV1.a : Min. and max. TopVia1 width: 0.42 um' at (649.53, 1009.16), (650.38, 1009.16), (651.22, 1009.16) and 43 more
    fail rule/TV1.b: 63 of '5.21. TV1.b : Min. TopVia1 space: 0.42 um' at (650.87, 873.18), (651.71, 873.18), (649.53, 918.80) and 60 more
    fail registers: 9424 of 9576 registers' next states differ from the RTL: u_apb.answered, u_apb.apb_irq, ...

The hold misses are at scan data inputs, which the tool times in every mode.
The TM1.b markers stand at x = 265.36 um, the west edge of the 24 um strap
of the first VDD tap (nominal point 273 um), about every 200 um up the die,
which suggests the widened strap's edge comes within 1.64 um of TopMetal1
shapes of the grid beside it; this was not traced. The TopVia1 markers lie
in one column near x = 650 um between y = 873 and 1,009 um; their cause was
not traced either. The n-well markers of signoff-1 are gone with the 3 um
row halo around the SRAMs.

Against signoff-1: setup from -1.451 to -0.874 ns (func) and -0.762 ns (test
modes), slew misses from 69 to 6 and capacitance from 70 to 24 pins, hold
from -0.090 to -0.140 ns, DRC from 4,534 TopVia1 and 394 NW.b1 markers to
159 markers in all.

Project checks of signoff-3
---------------------------

================  ========  ===============================================
check             verdict   figure
================  ========  ===============================================
layout-check      pass      every item; utilization 52.51% (cells
                            1,822,964 um2, macros 860,648 um2, core less
                            keep-out 5,111,022 um2) against 53% within 1
                            point, so its pending row goes
chains            pass      16 chains of 642 to 643 flops in the final
                            netlist
holdbuf           pass      1.45% of standard-cell area, 1,618 cells
shift-ir          pass      148.0 mW: VDD 1.317%, VSS 1.327% (1.646% and
                            1.658% at 1.25 times, against 2%)
wells             pass      no n-well or buried-layer marker on the GDS
scan-sim          pass      shift and capture of every chain; the bad inputs
                            fail as they must (1,901 s)
skew              open      clk 1.073 ns slow, 0.810 typical, 0.646 fast;
                            scan_clk0 0.642, scan_clk1 0.913, scan_clk2
                            0.639 ns slow; scan_clk1 0.705 ns typical
================  ========  ===============================================

The latest ``clk`` sinks are the endmember SRAMs' read registers above the
keep-out (6.372 ns slow at ``u_ortho/g_endm[0].u_endm``), the earliest the
lane result registers (5.299 ns at ``u_proj/g_lane[0].u_lane/result[0]``).

``runs/signoff.csv`` is written by ``signoff run --record`` of this run and
is committed as the tool wrote it. Its record check failed in this run only
because the pending row of the record check had nothing left to cover; that
row is removed. The clocks check failed because no pending row covered it
when the run started; its row is added with the figure above.

ECO of signoff-2 (eco-2)
------------------------

``flow/eco/repair.tcl`` of 9377c2e on the routed database of signoff-2, with
sign-off's parasitics of that database (the parasitics check passed, 1,002
s). The first two attempts stopped with ``GRT-0703`` in the incremental
global route (in ``repair_timing``, then at ``-end_incremental``); the third
routes the whole block globally after the repair and ended. Its own reading
(flow constraints, sign-off's parasitics, changed nets estimated)::

    worst slack max -1.92        (before)
    worst slack max -0.89        (after setup repair and 483 chained rebuffer cells taken out)
    worst slack min 0.05
    eco: 929 nets to route again
    eco: antenna round 3, 0 violations

Sign-off on the ECO database (``-D variant=eco --record``) had not ended
when this record was written; its slack and electrical checks had reported:

=====================  ===================================================
item                   eco-2, sign-off
=====================  ===================================================
setup, func, slow      -1.104 ns, 209 endpoints, u_aset/g_mac[3].u_mac/
                       scaled[1] into the W register file
setup, shift, slow     -1.104 ns, 160 endpoints
hold, func, fast       -0.006 ns, 1 endpoint (u_ortho/u_dp/wr_data[31] to
                       a basis SRAM's A_DIN[63])
slew, slow             2 pins over (2.537 ns against 2.507)
fanout                 the same clock buffer, 16 against 8
=====================  ===================================================

So the ECO mends hold and nearly all slew and capacitance, but on the
database of 8850f6d, whose tree left the chained path, setup stays worse
than signoff-3 without an ECO. The ECO has not been run on signoff-3, and
eco-2 has no verdict line.

Not run or not finished
-----------------------

* The end of eco-2's sign-off run (DRC onward), and the ECO of signoff-3.
* ``make ci`` was not repeated after 8850f6d.
