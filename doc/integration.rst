Integration notes
=================

``emu_engine`` is delivered as one flat hard block. Its signal pins sit on
the west, east and south edges, its supply taps on TopMetal1 along the north
and south edges, and it leaves a 250 um square hole for the chip's process
and temperature monitor. The block uses no layer above TopMetal1, so the
chip's TopMetal2 can run anywhere over it. The outline is 1.4:1, 2,730 x
1,950 um, sized from the standard-cell area measured on the routed database
of run signoff-1 (Floorplan, section Outline), and it is a locked target
since RTL freeze. Release 1.2 (commit 696bcd0, run signoff-16) is signed
off: its ``make signoff`` from a clean checkout ended ``SIGNOFF PASS``, and
the project's own checks passed on the same database but the layout
check's utilization, which stays open (README, section Status).

Hand-off views
--------------

Everything that chip integration receives is built from the final database of
one flow variant and from the sign-off run on that database. After ``make
signoff`` (sign-off output in ``build/signoff/full``) the views are gathered
in ``build/views/VARIANT/`` by::

    make -j4 views NUM_CORES=1 FLOW_VARIANT=electrical SIGNOFF_OUT=build/signoff/full

``make signoff`` signs off the variant ``electrical``, the ECO database after
its electrical round (``runs/electrical_round.rst``). Release 1.0 predates
that round, and its views are of the variant ``eco``.

Each OpenROAD session loads one corner on one thread, so four of them run
side by side, and the scan shift IR session takes four threads of its own.
Sessions with several corners loaded would give the fast views
the slow corner's clock-to-output. In the views of release 1.2 (run
signoff-16) the first entry of the ``m_axis_tvalid`` clock-to-output table
reads 1.595, 2.320 and 3.594 ns at the fast, typical and slow corners, so
each model carries its own corner's delays. The last step, ``flow/views/check.py``,
reads every view again and writes ``views.txt`` with one PASS or FAIL line
per view. The target fails when a view is missing or empty, when a view is of
another database, or when a report lacks a section that it should have.

.. list-table::
   :header-rows: 1
   :widths: 24 36 40

   * - view
     - file in ``build/views/VARIANT/``
     - contents
   * - GDS
     - ``emu_engine.gds``
     - the flow's ``6_final.gds``, with the SRAMs' own layout merged in
   * - scan-inserted netlist
     - ``emu_engine.v``
     - the flow's ``6_final.v``, without fill cells
   * - scan chain definition
     - ``scan_chains.txt``
     - for each of the 16 chains its ``scan_in`` and ``scan_out`` ports, the
       group clock of its first and last flop, its length, and its flops and
       lockup latches in shift order
   * - timing reports
     - ``timing/MODE_CORNER.rpt``
     - ``func``, ``shift`` and ``capture`` at the slow and fast corners: setup
       and hold summaries by clock, the budget and slack of every port, and
       the three worst setup and hold paths of each path group
   * - IR reports
     - ``ir/unmixing.txt``, ``ir/shift.txt`` and a drop map per rail
       (``ir/unmixing_VDD.png`` and so on)
     - power, and the worst drop of each rail at 1.25 times against 2%
   * - pin order and keep-out
     - ``pins.txt``, ``pins.png``
     - every signal pin with its edge, order, layer and position, the five
       taps of each rail, and the keep-out square with the layers blocked
   * - LEF abstract
     - ``emu_engine.lef``
     - pins, supply taps and obstructions over the whole outline
   * - Liberty
     - ``emu_engine_CORNER.lib``
     - timing models of the ``func`` mode at the three corners
   * - SPEF
     - ``emu_engine_CORNER.spef``
     - sign-off's extraction at the three corners
   * - SDC
     - ``constraints/func.sdc``, ``shift.sdc``, ``capture.sdc``
     - the constraints that sign-off reads, with the files that they source
   * - layout picture
     - ``layout.png``
     - standard cells coloured by unit, the SRAMs, the keep-out and the pins

The corners are those of sign-off. The SRAMs have their own Liberty views at
every corner, so no timing figure rests on a typical-only model. Note that
the kit's fast SRAM view is characterized at -55 C.

=====================  ===========  ===========  ==================================
corner                 supply       temperature  views
=====================  ===========  ===========  ==================================
``slow_1p08V_125C``    1.08 V       125 C        timing reports, Liberty, SPEF
``fast_1p32V_m40C``    1.32 V       -40 C        timing reports, Liberty, SPEF
``typ_1p20V_25C``      1.20 V       25 C         IR reports, Liberty, SPEF
=====================  ===========  ===========  ==================================

The SPEF files are sign-off's own extraction (``parasitics/CORNER.spef`` of
the sign-off output), and the timing reports and the Liberty models are
computed on them, so every timing view rests on the parasitics that were
signed off. Sign-off writes ``|`` as the hierarchy divider, because the
layout is flat and a ``/`` belongs to the instance name. A session that
finds a loaded net without parasitics stops, because that means a SPEF of
another database.

The timing models are written by ``write_timing_model`` from the ``func``
constraints with clocks propagated. The constraints drive every input from an
``sg13g2_buf_4``, which ``write_timing_model`` would fold into each input arc,
so ``flow/constraints/environment.tcl`` leaves the driving cell out when the
session sets ``::timing_model``. The chip then times its own drivers into the
pins. The scan and test ports are held by case analysis in ``func`` and carry
no arcs in the models, and the clock pins carry their tree latency as
``min_clock_tree_path`` and ``max_clock_tree_path``.

The SDC files source their clock and port parts from ``flow/constraints/``
and the port-budget procedures from ``/opt/signoff/sdc.tcl``, which put each
budget at the mean clock arrival of the routed tree. They are read from the
repository root on the routed database, with ``::clock_tree_built`` set. In
the port budget table of a timing report, ``max_ns`` and ``min_ns`` are the
external delays that the constraints put on the port and ``setup_ns`` and
``hold_ns`` the worst slack through it. A port held by case analysis in that
mode has no path. The resets carry a ``set_max_delay`` bound and no external
delay, so their row shows 0.000 and the slack against that bound.

The unmixing IR report quotes sign-off's power and the worst drop of each
rail from its ``power`` and ``ir`` checks. It is written only when sign-off's
``report.json`` lists the final database among its inputs with the same
SHA-256. The scan shift report comes from ``flow/checks/shift_ir.py`` on the
same database with sign-off's typical SPEF. Both are static drops with every
tap held at the ideal supply. The SRAMs draw their Liberty power at their LEF
supply pins, and their own grids are not analysed, so a drop inside an SRAM
is an estimate. The reports say so on the rail's line when the worst node is
an SRAM.

The chain definition is traced through the final database by
``flow/checks/chains.py``, which then follows every chain again through
``emu_engine.v`` from ``scan_in[c]`` to ``scan_out[c]`` and fails on any
difference. Each chain starts with a line such as::

    chain 5 scan_in[5] scan_out[5] length 642 head 1 scan_clk1 tail 1 scan_clk1

followed by one ``flop GROUP NAME`` or ``lockup GROUP NAME`` line per cell
from ``scan_in`` onward. The shift protocol is given in Scan, section Test
procedure.

``flow/views/check.py`` compares the views with the database as follows.

============================  ================================================
view                          held to the database by
============================  ================================================
sign-off output               design name, and the database's SHA-256 among
                              the inputs of its ``report.json``
GDS                           top cell name, outline against the die, cells
                              placed of every master, and more than 1,000
                              shapes under every SRAM
netlist                       module name and instance count (cells with
                              signal pins)
chain definition              database named in its first line, 16 chains,
                              every scan flop and lockup latch
LEF                           macro name, size against the die, pin names
Liberty                       library and cell names, a pin for every port
SPEF                          ``*DESIGN`` and the net count against the
                              routed nets
timing reports                database path, die size and instance count in
                              the header, every section, a row for every port
IR reports                    database path, both rails, both maps, and for
                              unmixing the SHA-256 in sign-off's inputs
pin order and keep-out        database path, every signal port, five taps per
                              rail, the keep-out line
============================  ================================================

The layout picture of any stage is made with ``make image STAGE=NAME`` (and
``FLOW_VARIANT``). It is about 800 pixels wide and under 200 kB, for the run
records.

What was run
~~~~~~~~~~~~

The views of release 1.2 were built from the final (electrical) database
of run signoff-16 (commit 696bcd0) and its sign-off output, by ``make -j4
views NUM_CORES=1 FLOW_VARIANT=electrical SIGNOFF_OUT=build/signoff/full``
in the checkout of that run, in 17 minutes beside the run's skew and shift
IR checks. The target exited 0, and ``views.txt`` held 25
lines, each PASS (shortened):

================================  ==========================================
view                              result
================================  ==========================================
sign-off run                      sign-off 1.6d read this database (SHA-256
                                  among its inputs), verdict PASS
GDS                               794,212 cells placed as in the database,
                                  4 SRAM masters with their layout
netlist                           123,755 instances as in the database
                                  (physical-only cells aside)
scan chains                       16 chains, 663 to 664 flops, 3 lockup
                                  latches, all 10,613 scan flops
LEF                               2,730 x 1,950 um, 193 pins
pins and keep-out                 191 signal pins, 5 taps per rail,
                                  keep-out (967.0, 557.5) to (1,217.0,
                                  807.5) um on Metal1 to Metal5
IR, unmixing                      62.17 mW; at 1.25 times VDD 0.399%,
                                  VSS 0.427% (limit 2%)
IR, scan shift                    142.00 mW; at 1.25 times VDD 1.800%,
                                  VSS 1.761% (limit 2%)
timing ``func`` slow, fast        setup +0.026 / +3.007 ns, hold +0.082 /
                                  +0.016 ns
timing ``shift`` slow, fast       setup +0.026 / +3.781 ns, hold +0.097 /
                                  +0.016 ns
timing ``capture`` slow, fast     setup +0.026 / +3.781 ns, hold +0.097 /
                                  +0.016 ns
Liberty, SPEF                     slow, typical and fast; 240 timing groups
                                  each; 124,207 nets in each SPEF, as many
                                  as the database routes
SDC                               ``func``, ``shift``, ``capture``
================================  ==========================================

The timing figures agree with sign-off's (setup +0.0260 ns, hold +0.0163
ns). The views of release 1.1 (run signoff-13, commit 2982301) passed the
same checks. The views of release 1.0 (run signoff-12, the ECO database before the
electrical round) read the same figures as release 1.1's in every line but the verdict,
since the round changed one driver and four nets.

Before that, the same target was run on the ECO database of run signoff-10
(commit 0799f28, build folder ``build/views_s10``), where the timing
sessions first stopped with 2,298 loaded nets without parasitics: the
scripts then read sign-off's SPEF without its divider. They now read it with
the divider of its header and stop on any loaded net left without
parasitics (``flow/extracted_parasitics.tcl``). Earlier still, the view
scripts were run on unrouted databases of commit cac91f7, and the check was
seen to fail on an empty LEF, on a pin order view of the global placement,
on a timing report without its port budget section, on the netlist, chain
definition and GDS of ``3_place`` held against ``4_cts``, on a GDS whose
SRAM cells were emptied, and on a ``report.json`` that lists another
database. The LEF and Liberty checks cannot tell two stages of one
floorplan apart, because their names, size and pins are the same.

The views themselves are build results and are not in the repository;
``make views`` rebuilds them from the database of a ``make signoff``.

Pins
----

Pins are placed by the floorplan script (``flow/floorplan.py``) in the order
below, spread evenly over their span. Spans are measured along the edge from
the southwest corner of the die. The order was read back from the database
that ``make floorplan`` writes (``2_1_floorplan.odb``), where the first and
last pin centres lie half a pitch inside each span.

.. list-table::
   :header-rows: 1
   :widths: 10 10 18 62

   * - edge
     - layer
     - span (um)
     - pins, in order
   * - west
     - Metal3
     - 380.75 to 630.75, south to north
     - ``s_axis_tdata[0]`` to ``[31]``, ``s_axis_tlast``, ``s_axis_tready``,
       ``s_axis_tvalid`` (35 pins, 7.1 um apart)
   * - east
     - Metal3
     - 670.34 to 945.74, south to north
     - ``m_axis_tdata[0]`` to ``[31]``, ``m_axis_tlast``, ``m_axis_tready``,
       ``m_axis_tvalid`` (35 pins, 7.9 um apart)
   * - south
     - Metal2
     - 55.36 to 899.84, west to east
     - ``apb_irq``, ``apb_paddr[0]`` to ``[11]``, ``apb_pclk``,
       ``apb_penable``, ``apb_prdata[0]`` to ``[31]``, ``apb_pready``,
       ``apb_presetn``, ``apb_psel``, ``apb_pslverr``, ``apb_pwdata[0]`` to
       ``[31]``, ``apb_pwrite``, ``clk``, ``rst_n``, ``test_mode``,
       ``scan_en``, ``scan_phase``, ``scan_in[0]`` to ``[15]``,
       ``scan_out[0]`` to ``[15]`` (121 pins, 7.0 um apart)

The pixel stream pins face the keep-out's span of the west edge, because
ingress and the pixel buffer sit in the west. The abundance stream leaves
between the upper row of lane banks and the Gram memory. The port budgets
that the chip must meet are in the Interface specification, section Ports.
Note that the abundance stream has 4.2 ns because the compression stage sits
across the die, and the chip must keep its wire from the east pins within
that.

Keep-out
--------

The keep-out is a 250 um square whose centre lies at 40% of the die width and
35% of its height from the southwest corner. On the present outline it spans
(967.0, 557.5) to (1,217.0, 807.5) um. The block places no cell there and has
routing blockages on Metal1 to Metal5 over it, and no rows, so no rail or
Metal5 strap enters it. The block's TopMetal1 straps (8 um wide, vertical,
alternating VDD and VSS) do cross it.

The chip places its process and temperature monitor in the square. The
package thermal model puts the monitor beside the hottest logic, and the
projection array lies just east of the square. Because the block surrounds
the square on every side below TopMetal1, the monitor's signals and supply
can only reach it from above, through TopMetal2 and down between the block's
TopMetal1 straps. Whether the gaps between those straps are wide enough for
the monitor's vias has not been checked, and the chip team should confirm it
against the monitor's pin layout before the grid is frozen.

Supply
------

The block has one supply pair, VDD and VSS. Each net has five taps on TopMetal1 where the chip's TopMetal2 straps
come down to meet it. A tap is a 24 x 10 um piece of the TopMetal1 strap of its
net nearest the nominal point, at the die edge. That strap is 22 um wide over
the full height of the block (the others are 8 um), because each tap brings
about a fifth of its net's current into it.

=====  ===================================  ===================================
edge   nominal x (fraction of die width)    nets, west to east
=====  ===================================  ===================================
north  0.1, 0.3, 0.5, 0.7, 0.9              VDD, VSS, VDD, VSS, VDD
south  0.1, 0.3, 0.5, 0.7, 0.9              VSS, VDD, VSS, VDD, VSS
=====  ===================================  ===================================

VDD therefore has three taps on the north edge and two on the south, and VSS
the reverse. On the present outline the nominal points are 273, 819, 1,365,
1,911 and 2,457 um from the west edge. The straps of one net repeat every
50 um, so a tap lies within 25 um of its point. The chip's TopMetal2 straps
must cross every tap.

The static IR drop limit is shared between the levels, because the drops
add. The block's share is 2% per rail, measured from its taps held at the ideal supply, at 1.25 times the heavier of full-rate
unmixing and scan shift with random fill. Sign-off holds the unmixing workload
to 1.6% at its own power, and ``make shift-ir`` holds scan shift to the
same. The chip must hold the drop from its pads to the taps within what is
left of its own budget, at the tap currents of the block's IR report. On the
routed database of release 1.2 (run signoff-16) scan shift with random fill
is the heavier workload (142.0 mW against 62.17 mW for unmixing), with a
drop of VDD 1.440% and VSS 1.409% at its own power (1.800% and 1.761% at
1.25 times). The tap currents are in its IR report.

Clocks and resets
-----------------

``clk`` (118 MHz, 8.47 ns) and ``apb_pclk`` (40 MHz, 25.0 ns, or slower)
are asynchronous, and the chip needs no phase relation between them. The
block synchronizes every crossing itself. Both clocks must run throughout
each reset, and ``apb_pclk`` may stop between transfers outside them.

``rst_n`` and ``apb_presetn`` are active low and asserted asynchronously. The
block synchronizes their release. The minimum low times are 50 ns for
``apb_presetn``, and for ``rst_n`` alone or both together the longer of 100 ns
and 4 ``apb_pclk`` periods (Interface specification, section Resets). Either
reset may be applied alone. While the core is in reset, an APB access that
needs the core ends with PSLVERR, and software sees the core reset in
STATUS.READY and STATUS.CORE_RESET.

Test mode hookup
----------------

``test_mode`` is static. It is 0 in functional use and 1 in both test modes,
and it may change only while the clocks are stopped. In test modes the block
runs on ``clk`` alone, at the functional 118 MHz, and splits it into four
staggered group clocks of 29.5 MHz. ``apb_pclk`` and ``apb_presetn`` are then
unused, and ``rst_n`` resets the whole block. ``rst_n`` is held high during
shift and capture and is pulsed only with the clocks stopped.

.. list-table::
   :header-rows: 1
   :widths: 20 10 70

   * - port
     - dir
     - hookup
   * - ``test_mode``
     - in
     - from the chip's test controller, static
   * - ``scan_en``
     - in
     - registered inside on ``scan_clk3``, 13.5 ns budget against that clock
   * - ``scan_in[15:0]``
     - in
     - 13.5 ns budget against the clock of the group of chain c's first
       flop, as the chain definition gives it
   * - ``scan_out[15:0]``
     - out
     - 13.5 ns budget against the clock of the group of chain c's last
       flop, as the chain definition gives it; held at 0 while
       ``test_mode`` is 0
   * - ``scan_phase``
     - out
     - toggles at every group 0 pulse, so the tester can find the groups;
       held at 0 while ``test_mode`` is 0

There are 16 chains with lengths within 5% of each other. ``scan_in[c]`` is
timed against the group of chain c's first flop and ``scan_out[c]`` against
that of its last flop, as the chain definition gives them. Chain c lies
mostly in group c/4, and it may start in the group above or end in the
group below. The tester sees the groups only through ``scan_phase``. The test
procedure, with the cycle in which each chain shifts, captures and unloads,
is given in Scan, section Test procedure.

Not yet available
-----------------

- Timing models of the ``shift`` and ``capture`` modes.
- An SDC that stands alone, with the port budgets resolved to their reference
  pins, for a chip flow without the sign-off tool's procedures.
- An abstract that leaves the keep-out open. ``write_abstract_lef
  -bloat_occupied_layers`` obstructs Metal1 to TopMetal1 over the whole
  outline, the keep-out included, so in this view the chip's router sees no
  way down to the monitor between the block's TopMetal1 straps.
