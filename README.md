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

![Routed layout](runs/signoff_a540019.png)

The picture is the routed and filled database of run `signoff-3` (RTL of
commit 0c426e5, flow scripts of commit a540019).

## Status

The design is **not signed off**. The RTL, the reference model and the
testbench are complete and pass. The latest whole flow and sign-off run is
`signoff-3` (record `runs/signoff_a540019.rst`): the flow of a540019 to GDS
and `signoff run signoff/emu_engine.toml --record` on its routed database,
without an ECO. Function, logic (but rtl), LVS, routing, antennas, grid,
macros, power and IR pass there; setup, hold, slew and capacitance, clock
slew, the rtl proof and DRC miss, and the project's skew check misses.
Every miss is listed with its figure in `signoff/pending`. `make ci`
ran on a clean machine at commit 8850f6d: five steps passed and the model
step failed only because pytest was not yet installed there (`.ci/run`
installs it); the model tests then passed on their own (56 tests).

| target | specification | measured | run and commit |
|---|---|---|---|
| sustained rate at the workload (P = 8, a quarter of pixels with one step) | at most 140 cycles a pixel | 129 (`bench_pixel_cycles`) | signoff-1, 0c426e5 |
| longest active-set step, P = 16 | at most 40 cycles | 38 (`bench_max_step_cycles`) | signoff-1, 0c426e5 |
| testbench runs, RTL and gate level | all pass | 16 of 16 on RTL, 24 of 24 gate-level items | signoff-3, a540019 |
| coverage, lines and branches | 90% each | pass | signoff-3, a540019 |
| mutants caught | 26 of 30, 14 of 20 in control | pass | signoff-3, a540019 |
| abundance error against double-precision FCLS (workload) | stated in the specification | mean 11.9 LSB (no step), 14.3 LSB (one step) | `pytest tests/test_unmix.py -k accuracy` |
| synthesized cells, buffers and ties aside | at most 96,000 (sign-off size check) | passes | signoff-3, a540019 |
| setup, all modes, slow corner, extracted | slack >= 0 | -0.874 ns func (169 endpoints), -0.762 ns shift and capture | signoff-3, a540019 |
| hold, all modes, fast corner, extracted | slack >= 0 | -0.140 ns in every mode, at scan data inputs (37 func endpoints) | signoff-3, a540019 |
| setup after the clock tree, placement parasitics, one corner a session | slack >= 0 | func -0.384 ns (-2.192 ns before rebuffer chains were taken out) | signoff-3 and signoff-2 |
| slew, capacitance, fanout | Liberty limits | 6 pins over slew, 24 over capacitance, 1 clock buffer over fanout (slow) | signoff-3, a540019 |
| clock slew | 150 ps | 364 ps at 17 of 10,280 clock pins (typical) | signoff-3, a540019 |
| equivalence, structure, crossings, gate-level simulation, SDC, constraints | pass | pass | signoff-3, a540019 |
| netlist against RTL (rtl) | proved | open: 38 RTL registers without a partner | signoff-3, a540019 |
| routing, antennas, grid, macros, placement | clean | clean | signoff-3, a540019 |
| DRC and LVS | clean | LVS clean; DRC 50 TM1.b, 46 TV1.a, 63 TV1.b markers | signoff-3, a540019 |
| static IR drop, unmixing workload | 1.6% per rail at its own power | VDD 0.43%, VSS 0.50% at 81.3 mW | signoff-3, a540019 |
| static IR drop, scan shift with random fill | 1.6% at its own power (2% at 1.25 times) | VDD 1.317%, VSS 1.327% at 148 mW (1.646% and 1.658% at 1.25 times) | signoff-3, a540019 |
| skew in `clk` and each shift group, every sink | 0.6 ns | clk 1.073 ns slow, 0.810 typ, 0.646 fast; groups 0.426 to 0.913 ns slow | signoff-3, a540019 |
| hold buffers | under 10% of cell area | 1.45% | signoff-3, a540019 |
| utilization over core less keep-out | 53% within 1 point | 52.51% | signoff-3, a540019 |
| outline | 1.4:1 | 2,730 x 1,950 um (1.400) | signoff-3, a540019 |
| standard-cell area | | 1,822,964 um2 routed | signoff-3, a540019 |
| placed cells | about 32,000 (plan's estimate) | 119,056 after the tree | signoff-3, a540019 |
| scan groups and chains | 16 chains, four groups, lengths within 5% | 642 to 643 flops a chain, 3 lockup latches, traced in the final netlist | signoff-3, a540019 |

Utilization is the project's own figure: standard cells plus macros over the
core less the keep-out. Sign-off's `utilisation_pct` counts the whole core.
The project's own checks (skew, hold buffers, shift IR, layout, chains, scan
simulation, wells) are described in `flow/checks/README.rst`. The n-well
rules pass in sign-off's own DRC on signoff-3, so `make wells` is a project
check alongside it.

Synthesis, floorplan and placement of signoff-3 were taken over from
signoff-2 (commit 8850f6d), whose inputs to those stages are the same file
for file; the tree step onward ran at `NUM_CORES=6`.

What is open, in order of work:

- Setup and hold after detailed routing. The ECO on the routed database
  (`make eco`) has run on signoff-2 only (eco-2, ECO script 9377c2e, which
  routes the whole block globally after the repair since the incremental
  route stopped with GRT-0703): sign-off read hold -0.006 ns at one endpoint
  and 2 slew pins, but setup -1.104 ns on that older tree. It has not run on
  signoff-3.
- Skew with routed clock wires is 1.073 ns in `clk`; the tree is balanced on
  the placement estimate (0.289 ns there) and must be balanced again on
  global-route or extracted parasitics.
- Clock slew at 17 pins and one clock buffer over fanout.
- DRC: TopMetal1 notches at the first VDD tap strap and a column of TopVia1
  markers near x = 650 um, causes not traced.
- The rtl proof: registers that drive a submodule's output port, or that
  synthesis renamed or merged, have no partner.
- The engine remains far above the plan's 26,000 synthesized cells, mostly
  in the active-set unit.
- Seven surviving mutants have no port-level test (listed in the
  testbench's test plan, with the reason for each).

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
