Skew and shift IR: the project's checks read the extracted SPEF without its divider
===================================================================================

The project's skew check failed on every routed database since run
``signoff-3``, last on run ``signoff-10`` with ``clk`` spreading 0.980 ns at
the slow corner against 0.6 ns. This record traces that figure to the way
the check read sign-off's parasitics, and gives the figure of the corrected
check on the same database.

What was read
-------------

The check's session log of ``func`` at the slow corner on signoff-10
(``flow/checks/clock_arrivals.tcl`` run by ``flow/checks/skew.py`` on the
ECO database with ``parasitics/slow_1p08V_125C.spef`` of sign-off) starts
with 1,000 warnings and then stops printing them (message limit)::

    [WARNING STA-1650] .../slow_1p08V_125C.spef line 890456, net clknet_2_3_0_u_proj/clk_advance not found.
    [WARNING STA-1648] .../slow_1p08V_125C.spef line 4598696, instance clkbuf_4_6_0_u_aset/u_wfile/g_unit\[2\].clk_body:X not found.

The net is in the database under exactly that name (read by odb), and the
SPEF names it so too. The SPEF's header says ``*DIVIDER |``. The check read
it with OpenSTA's default divider ``/``, so every name that the tree
builder made from a clock net's name (``clknet_*``, ``clkbuf_*``) and that
keeps a ``/`` was taken for a path through an instance that does not exist.
The flow's own final report (``6_report.log``, reading OpenROAD's
``6_final.spef``) shows the same warnings.

The hand-off view scripts have an annotation check of their own. Run on the
same database (``views_timing_func_fast_1p32V_m40C.log``) it stopped the
session::

    Error: timing.tcl, 24 2298 loaded nets have no parasitics in build/signoff/full/parasitics/fast_1p32V_m40C.spef

among them every gated clock of the engine (``u_ortho/u_dp/clk_t``,
``u_proj/g_lane[1].u_lane/acc_clk``, ``u_proj/clk_beat2`` and more). So the
skew check timed 2,298 loaded nets, most of them clock nets, without their
wires, and the shift IR check (``flow/checks/shift_ir.tcl``, same reading)
counted no wire capacitance on them in its power.

Sign-off's own timing sets the divider from the file before ``read_spef``
and restores ``/`` after it (its ``sta.tcl``); so do the ECO
(``flow/eco/repair.tcl``) and the tree step's test-mode hold repair
(``flow/cts/test_hold.tcl``). Sign-off's clock figures and the ECO's
balance therefore rest on complete parasitics; the project's skew and
shift IR checks and the view scripts did not.

Fix
---

``flow/extracted_parasitics.tcl`` reads a SPEF with the divider of its
header, restores ``/``, and stops the session if any driver with a load is
left without parasitics or only partly annotated. The skew and shift IR
sessions and the two view scripts use it. ``flow/checks/skew.py`` and
``flow/checks/shift_ir.py`` also fail on any ``STA-1648`` or ``STA-1650``
line in their session logs.

Before and after, signoff-10's ECO database
-------------------------------------------

Same database (``eco/6_final.odb`` of worktree ``e1``, commit 0799f28) and
the same three SPEF files of signoff-10's sign-off run. Only the reading
changed.

.. list-table::
   :header-rows: 1

   * - clock, corner
     - before (0.980 ns run)
     - after
   * - clk slow
     - 0.980 (4.336 to 5.316)
     - 0.510 (4.910 to 5.420)
   * - clk typical
     - 0.702
     - 0.368
   * - clk fast
     - 0.573
     - 0.334
   * - scan_clk0 slow
     - 0.346
     - 0.289
   * - scan_clk1 slow
     - 0.461
     - 0.319
   * - scan_clk2 slow
     - 0.980
     - 0.252
   * - scan_clk3 slow
     - 0.552
     - 0.423

After the fix each session reports ``divider '|', 860 drivers without
parasitics, 0 of them loaded, 0 partly annotated`` and the check reads
``skew: PASS`` (log ``build/checks_skew_s10_fixed.log``, 3 sessions at a
time, one thread each, about 20 minutes). The typical and fast shift groups
pass too (0.153 to 0.275 ns).

The corrected check was seen to fail on a bad input: a copy of the fast
SPEF whose header line was changed to ``*DIVIDER /``, given for every
corner (``--spef``), failed all six sessions (log
``build/checks_skew_bad.log``)::

    FAIL  func slow: 2002 SPEF lines name objects missing from the database (first: [WARNING STA-1650] build/checks/bad_spef/fast_divider_slash.spef line 890456, net clknet_2_3_0_u_proj/clk_advance not found.), log build/checks/skew_bad/func_slow.log

and each session had stopped at the annotation check as well::

    parasitics build/checks/bad_spef/fast_divider_slash.spef: divider '/', 2875 drivers without parasitics, 3026 of them loaded, 283 partly annotated
    Error: clock_arrivals.tcl, 21 build/checks/bad_spef/fast_divider_slash.spef misses parasitics of 3309 loaded nets of this database

That run predates one change to the reader: a driver whose net OpenSTA
returns as ``NULL`` is now skipped before its loads are counted, which
only silences the ``STA-0361`` warnings that such drivers printed.

Consequences
------------

- The skew misses recorded from ``signoff-3`` to ``signoff-10`` (clk 1.073
  ns on signoff-3, 0.980 ns on signoff-10) and the tree spreads quoted
  from the skew check in earlier records are figures of this reading and
  not of the extracted tree. The ECO's latency figures were read with the
  divider and stand.
- The shift IR figures from the check (2.100% and 2.103% on signoff-8's
  grid, 1.577% with the rail stacks of 1c38273) left the wire capacitance
  of 2,298 nets, most of them clock nets, out of the shift power. The
  corrected check, run by ``make views`` (``VIEWS=build/views_s10``) on
  signoff-10's database with sign-off's typical SPEF, reads 149.00 mW and
  VDD 2.108% (2.635% at 1.25 times), VSS 1.480%, worst node unchanged at
  (1,232.2, 34.0) um: 0.005 points above the 2.103% of the old reading, so
  the old figures hold to that amount. The rail-stack probe was not run
  again.
- Signoff-10 had no skew miss; its pending row is removed.
