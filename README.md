# emu_engine

`emu_engine` is the endmember extraction and unmixing engine of a hyperspectral
imaging payload. It learns up to 16 endmembers from a training subset by vertex
component analysis (an LFSR direction made orthogonal by modified Gram-Schmidt,
every training pixel projected onto it, the extreme pixel kept), forms the
pseudo-inverse and the inverse Gram matrix from the QR factors, and then unmixes
every pixel of 128 signed 16-bit bands into fully constrained abundances in
Q1.15: eight 16x16 multiply-accumulate lanes give the unconstrained solution and
an active-set unit applies sum-to-one and removes negative abundances. Pixels
arrive on a 32-bit AXI4-Stream on the west edge, abundances leave on one on the
east edge, and an APB register file on the south edge controls it. The block is
IHP SG13G2, 118 MHz, with 14 SRAMs and full scan in four staggered clock groups.

![Routed layout, cells coloured by unit](runs/signoff_0799f28.png)

The picture is the ECO database of run `signoff-10` (the ECO of commit
0799f28 on the routed base database of run `signoff-8`), cells coloured by
unit, with the SRAMs, the keep-out, the pins and the supply taps. No
release database exists yet.

## Status

The design is **not signed off**. The RTL, the reference model and the
testbench are complete and pass. No `make signoff` since run `signoff-3`
has started from a clean checkout and ended, so release 1.0 is not cut.

The newest whole sign-off is run `signoff-10` (record
`runs/signoff_0799f28.rst`): the ECO and sign-off of commit 0799f28 on the
routed base database of signoff-8 (ba45525, whose synthesis and placement
came from signoff-7 at 50b310d with the same inputs). It ended
`SIGNOFF FAIL` with three misses left in sign-off, each in
`signoff/pending`:

- setup -0.067 ns at 3 of 21,318 endpoints (func, slow corner), on paths
  through delay cells that signoff-8's global-route hold repair inserted;
- slew 29 ps over the limit at 2 pins of one net in `u_aset/g_mac[4]`;
- the clocks group failed only because its pending row was no longer
  needed (clock slew 66.6 ps, port register skew 0.129 ns); the row is
  removed.

The rows of the first two are removed for the next run, whose flow no
longer inserts delay cells at global route; they come back with that
run's figures if it misses.

Of the project's checks on that database, layout (utilization 53.99%),
hold buffers (4.40%), scan simulation and wells pass, and shift IR fails on
signoff-8's grid (VDD 2.103% against 1.6%). Skew passes (clk 0.510 ns slow
against 0.6 ns) with the check of this commit; the check that ran in
signoff-10 read sign-off's SPEF without its divider, left 2,298 loaded
nets, most of them clock nets, without parasitics, and read 0.980 ns
(`runs/spef_divider.rst`). The shift IR check read the SPEF the same way,
so its figures below leave those nets' wire capacitance out of the power. The grid of
1c38273 puts back the 42 rail stacks whose absence caused the drop, and on
the same database the drop then reads 1.577% (`runs/shift_ir_rail_stacks.rst`);
no routed run has that grid yet.

Commit 97f98e5 stops the timing repair at global route. Run `signoff-11`
(trial commit 97efaf5, the same flow) took 13.5 minutes at global route
against 2 hours 14 minutes on signoff-8, routed with no violation, and its
ECO reached +0.10 ns setup and +0.08 ns hold in its own session; the run
was stopped with the session during the ECO's last antenna round, so it
has no sign-off.

| target | specification | measured | run and commit |
|---|---|---|---|
| sustained rate at the workload (P = 8, a quarter of pixels with one step) | at most 140 cycles a pixel | 129 (`bench_pixel_cycles`) | signoff-10, 0799f28 |
| longest active-set step, P = 16 | at most 40 cycles | 38 (`bench_max_step_cycles`) | signoff-10, 0799f28 |
| testbench runs, RTL | all pass | 16 of 16 bench items | signoff-10, 0799f28 |
| coverage, lines and branches | 90% each | 99.57% and 97.34% | signoff-10, 0799f28 |
| mutants caught | 26 of 30, 14 of 20 in control | 28 of 30 (93.3%), 16 of 20 (80%) | signoff-10, 0799f28 |
| abundance error against double-precision FCLS (workload) | stated in the specification | mean 11.9 LSB (no step), 14.3 LSB (one step) | `pytest tests/test_unmix.py -k accuracy` |
| synthesized cells, buffers and ties aside | at most 96,000 (sign-off size check) | passes (sign-off's figures: 96,462 synthesized cells, 90,533 logic cells) | signoff-10, 0799f28 |
| setup, all modes, slow corner, extracted | slack >= 0 | func -0.067 ns at 3 endpoints; shift and capture +0.003 ns | signoff-10, 0799f28 |
| hold, all modes, every corner, extracted | slack >= 0 | met, worst +0.030 ns (func fast) | signoff-10, 0799f28 |
| slew, capacitance, fanout | Liberty limits | slew over at 2 pins (2.536 ns against 2.507); capacitance and fanout met | signoff-10, 0799f28 |
| clock slew | 150 ps | 66.6 ps worst | signoff-10, 0799f28 |
| port register skew in clk | 0.5 ns | 0.129 ns | signoff-10, 0799f28 |
| skew in `clk` and each shift group, every sink, extracted (project check) | 0.6 ns | clk 0.510 ns slow, 0.368 typ, 0.334 fast; shift groups 0.153 to 0.423 ns | database of signoff-10, 0799f28, check of `runs/spef_divider.rst` |
| clock insertion, slow, extracted | | sign-off's clock latency figure 4.959 ns (scan_clk2); clk sinks 4.910 to 5.420 ns in the project's skew check | database of signoff-10, 0799f28, check of `runs/spef_divider.rst` |
| equivalence, structure, crossings, gate-level simulation, SDC, constraints, exceptions | pass | pass | signoff-10, 0799f28 |
| netlist against RTL (rtl) | proved | passes; 10 of 32,984 compare points rest on 20,000 random cycles | signoff-10, 0799f28 |
| routing, antennas, grid, macros, placement | clean | clean (0 router violations, 6,947,603 um of wire) | signoff-10, 0799f28 |
| DRC and LVS | clean | clean (the kit's extra rules and density not run, as sign-off notes) | signoff-10, 0799f28 |
| static IR drop, unmixing workload | 1.6% per rail at its own power | 0.473% at 79.2 mW | signoff-10, 0799f28 |
| static IR drop, scan shift with random fill (project check) | 1.6% at its own power (2% at 1.25 times) | VDD 2.103% (2.629%), VSS 1.477% on signoff-8's grid; VDD 1.577% (1.971%) with the rail stacks of 1c38273 added to signoff-8's base database | signoff-10, 0799f28; probe on signoff-8, 1c38273 |
| hold buffers (project check) | under 10% of cell area | 4.40% | signoff-10, 0799f28 |
| utilization over core less keep-out (project check) | 53% within 1 point | 53.99% | signoff-10, 0799f28 |
| outline | 1.4:1, at most 5,323,500 um2 | 2,730 x 1,950 um (1.400), 5,323,500 um2 | signoff-10, 0799f28 |
| standard-cell area, placed cells | | 1,898,938 um2, 126,334 cells | signoff-10, 0799f28 |
| power, unmixing workload | | 79.2 mW, of it 43.5 mW in the clock network | signoff-10, 0799f28 |
| scan groups and chains | 16 chains, four groups, lengths within 5% | 642 to 643 flops a chain, 3 lockup latches, traced in the final netlist | signoff-10, 0799f28 |
| CI time | about 20 minutes | 1,216 s (20.3 min), `.ci/run` passed | the CI service's run of b3cc0fc |

Utilization is the project's own figure: standard cells plus macros over the
core less the keep-out. Sign-off's `utilisation_pct` counts the whole core
(53.34% on signoff-10). The project's own checks (skew, hold buffers, shift
IR, layout, chains, scan simulation, wells) are described in
`flow/checks/README.rst`. `make signoff` runs them beside the sign-off
command, and skew after it, on sign-off's extracted parasitics of each
corner. Signoff-10 did not start from a clean checkout: its ECO and sign-off
ran as the lines of the `eco` recipe and `make -o eco signoff` in a checkout
of 0799f28 that held signoff-8's routed results.

Done in this pass, each with its run record:

- Shift IR: pdngen drops the rail stack where a TopMetal1 strap crosses an
  SRAM's halo, though the stack fits on the rail; 42 such stacks are put
  back in the grid's hook (`runs/shift_ir_rail_stacks.rst`).
- Group clock gates (one size in the kit) drove their trees' root buffers
  200 to 400 um away, group 1 with 0.372 pF; each now gets a strong buffer
  beside it, after the tree and in the ECO. This took the ECO's balance
  target from 6.730 to 4.951 ns and the clock slew misses away
  (`runs/signoff_0799f28.rst`).
- Global route repairs no timing: its repair took 2 hours on signoff-8,
  and its hold repair worked on a view that sign-off does not share, whose
  delay cells then held the worst setup paths (`runs/signoff_0799f28.rst`).

What is open, in order of work:

- A whole `make signoff` from a clean checkout at one commit. With global
  route at about 14 minutes the stage times of signoff-7, signoff-8,
  signoff-10 and signoff-11 add up to about six hours on 12 threads; this is
  an estimate, not a measured run, and the ECO is its longest step.
- Shift IR: no figure yet on a routed grid with the rail stacks, read with
  the whole of the extracted parasitics.
- The ECO's balance costs about 1.3 ns of setup before its repair
  (measured on signoff-8's base), and the clock network takes 43.5 of
  79.2 mW.
- At global route the flow's combined repair read hold at -2.512 ns where a
  setup-only session read -0.82 ns and sign-off -0.350 ns; which part of
  the command moves it was not traced (the step no longer repairs).
- The engine remains far above the plan's 26,000 synthesized cells, mostly
  in the active-set unit.
- Mutant 103 (`u_proj.advance`) survives, and the control unit's wait after
  the APB reset has no failing test; both are listed as weaknesses in the
  test plan.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module a file; SRAMs, clock gates, clock mux and synchronizers behind `emu_sram_*`, `emu_clkgate`, `emu_clkmux`, `emu_sync2` |
| `model/` | bit-exact Python model of extraction and unmixing, and of the engine at its streams |
| `tb/` | the self-checking top-level testbench and its test plan |
| `tests/` | model tests (pytest), generated test vectors in `tests/cases/`, unit benches, the scan shift, four-state and floorplan checks |
| `flow/` | ORFS configuration, constraints by mode, floorplan and grid scripts, hooks, scan insertion |
| `signoff/` | the sign-off configuration and the locked limits |
| `doc/` | specification, interface, numbers of extraction and unmixing, floorplan, constraints, scan, review table, integration notes |
| `runs/` | the run table and a record of each run that decided something |

## Tools

The project needs the installed OpenROAD-flow-scripts with the IHP SG13G2
platform, OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog, Python 3
with NumPy and pytest, KLayout (for `make wells`), and the `signoff`
command, which is the project's sign-off: only its `SIGNOFF PASS` counts as
signed off.

## Use

    make ci                # the test command: model tests, sign-off function checks
                           # with mutants, four-state run, flow through global placement,
                           # early sign-off and the floorplan check
    make synth place       # the flow through placement, in build/flow
    make gds               # the flow to GDS
    make eco               # repair on the routed database, as the variant eco
    make signoff           # the flow to GDS, sign-off and the project's layout checks
    signoff run signoff/emu_engine.toml --only lock,design,bench

`.ci/run` installs what CI needs and calls `make ci`.
