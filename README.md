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

![Routed layout, cells coloured by unit](runs/signoff_ba45525.png)

The picture is the routed and filled base database of run `signoff-8`
(commit ba45525, before its ECO), cells coloured by unit, with the SRAMs,
the keep-out, the pins and the supply taps. No release database exists
yet.

## Status

The design is **not signed off**. The RTL, the reference model and the
testbench are complete and pass. The last whole sign-off that ended is run
`signoff-3` (flow a540019, record `runs/signoff_a540019.rst`); most figures
below come from it. Run `signoff-5` (record `runs/signoff_1eb9acb.rst`)
carries the clock structure and an ECO that balances the clock on
extracted arrivals; on its ECO database sign-off's timing checks and the
project's skew check ran, and the table gives their figures. Its whole
sign-off did not run. Runs `signoff-7` and `signoff-8` brought the tree
fixes below (`runs/signoff_50b310d.rst`). Signoff-7 was stopped at
global route. Signoff-8 (ba45525, with signoff-7's synthesis and
placement, whose inputs are the same) routed with no violation and no
antenna violation; its ECO and a sign-off of its base database were
running when this table was written. The base database's sign-off ended
(figures below); its ECO read -2.75 ns of setup before its repair and -0.74 ns
after it. Sign-off of the ECO database could not time the test modes,
because the ECO had buffered group 1's clock gate output; that step now
leaves clock nets alone, which no run has tried yet. Every miss is listed with its figure in `signoff/pending`.

| target | specification | measured | run and commit |
|---|---|---|---|
| sustained rate at the workload (P = 8, a quarter of pixels with one step) | at most 140 cycles a pixel | 129 (`bench_pixel_cycles`) | CI at 652a688 |
| longest active-set step, P = 16 | at most 40 cycles | 38 (`bench_max_step_cycles`) | CI at 652a688 |
| testbench runs, RTL | all pass | 12 of 12 | CI at 652a688 |
| coverage, lines and branches | 90% each | 99.57% and 97.34% | CI at 652a688 |
| mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 16 of 20 | CI at 652a688 |
| abundance error against double-precision FCLS (workload) | stated in the specification | mean 11.9 LSB (no step), 14.3 LSB (one step) | `pytest tests/test_unmix.py -k accuracy` |
| synthesized cells, buffers and ties aside | at most 96,000 (sign-off size check) | passes | signoff-3, a540019 |
| setup after the clock tree, placement parasitics, one corner a session | slack >= 0 | func +0.306 ns with the synthesis that keeps register names (+0.507 ns before it on signoff-5, -0.384 ns on the old tree of signoff-4) | tree-8, bb36ebe; signoff-5, 94b88e8; signoff-4, cac91f7 |
| clock insertion after the tree, slow | | 4.33 to 4.54 ns (4.63 to 4.95 ns on signoff-5, 5.47 to 5.72 ns on the old tree) | tree-8, bb36ebe; signoff-5; signoff-4 |
| setup, all modes, slow corner, extracted | slack >= 0 | met: worst func +0.044 ns, shift and capture +0.285 ns (-0.874 ns on signoff-3) | sign-off slack check on eco-5 of signoff-5, 94b88e8 with the ECO of 88dc1e6 |
| hold, all modes, fast corner, extracted | slack >= 0 | met: worst +0.002 ns in func and shift (-0.140 ns on signoff-3) | sign-off slack check on eco-5 of signoff-5 |
| slew, capacitance, fanout | Liberty limits | slew and capacitance met; 7 clock buffers over fanout 8 (worst `clkbuf_0_apb_clk` 32) | sign-off electrical check on eco-5 of signoff-5 |
| fanout of the tree's own nets | 8 | none over after the tree (9 nets split with 20 buffers) | tree of signoff-7, 50b310d, and tree-8, bb36ebe |
| sign-off on signoff-8's routed base database, before its ECO | SIGNOFF PASS | FAIL: lock to lvs, crossings, equivalence, gate-level simulation, IR and routing pass, fanout passes; setup -1.131 ns, hold -0.350 ns, slew 33 and capacitance 27 pins, clock slew 436 ps at 5 pins, port skew 0.652 ns; rtl and drc failed only on their stale pending rows | signoff-8, ba45525 |
| shift IR, project script | 1.6% (2% at 1.25 times) | VDD 2.100% (2.625%), VSS 1.475% | signoff-8 base, ba45525 |
| clock slew | 150 ps | 364 ps at 17 of 10,280 clock pins (typical); on the tree, placement estimate at typical, 276 ps at 4 pins (signoff-7) and none over, worst 146 ps (tree-8) | signoff-3, a540019; signoff-7, 50b310d; tree-8, bb36ebe |
| equivalence, structure, crossings, gate-level simulation, SDC, constraints | pass | pass | signoff-3, a540019 |
| netlist against RTL (rtl) | proved | no difference on the routed base database (10 of 32,984 compare points on 20,000 random cycles); 9,424 of 9,576 registers differed on signoff-3 | signoff-8, ba45525; signoff-3 |
| routing, antennas, grid, macros, placement | clean | clean | signoff-3, a540019 |
| DRC and LVS | clean | clean on the routed base database (159 DRC markers on signoff-3) | signoff-8, ba45525 |
| static IR drop, unmixing workload | 1.6% per rail at its own power | VDD 0.43%, VSS 0.50% at 81.3 mW | signoff-3, a540019 |
| static IR drop, scan shift with random fill | 1.6% at its own power (2% at 1.25 times) | VDD 1.317%, VSS 1.327% at 148 mW (1.646% and 1.658% at 1.25 times) | signoff-3, a540019 |
| skew in `clk` and each shift group, every sink, extracted | 0.6 ns | clk 0.511 ns slow, 0.415 typ, 0.362 fast; groups 0.172 to 0.426 ns (1.073 ns slow on signoff-3) | eco-5 of signoff-5, 94b88e8 with the ECO of 88dc1e6, sign-off's parasitics |
| hold buffers | under 10% of cell area | 1.45% | signoff-3, a540019 |
| utilization over core less keep-out | 53% within 1 point | 52.51% | signoff-3, a540019 |
| outline | 1.4:1, at most 5,323,500 um2 | 2,730 x 1,950 um (1.400), 5,323,500 um2 | signoff-3, a540019 |
| standard-cell area | | 1,822,964 um2 routed | signoff-3, a540019 |
| placed cells | about 32,000 (plan's estimate) | 119,414 after the tree | signoff-5, 94b88e8 |
| scan groups and chains | 16 chains, four groups, lengths within 5% | 642 to 643 flops a chain, 3 lockup latches, traced in the final netlist | signoff-3, a540019 |
| CI time | about 20 minutes | 38.5 minutes; 5 of 6 steps passed, the four-state step failed for want of `PDK_ROOT` in the empty environment (fixed in c468636, where it passes) | clean clone of eb6447d, `env -i` with an empty HOME, `NUM_CORES=4`, beside a flow run on 12 threads |

Utilization is the project's own figure: standard cells plus macros over the
core less the keep-out. Sign-off's `utilisation_pct` counts the whole core.
The project's own checks (skew, hold buffers, shift IR, layout, chains, scan
simulation, wells) are described in `flow/checks/README.rst`. `make signoff`
runs them beside the sign-off command, and skew after it, on sign-off's
extracted parasitics of each corner.

Done in this pass, each with its run record (none of it yet closes a sign-off item):

- The clock structure: gates at the centre of their sinks, trunk buffers
  200 um apart and no obstruction-aware tree, written down in the floorplan
  document (`runs/tree_trials_cac91f7.rst`, `runs/signoff_1eb9acb.rst`).
- After the tree, clock nets over the fanout limit of 8 are split, and
  register and macro clock pins far from their driver get repeaters; the
  ECO sizes up the driver of every clock pin over 140 ps at the slow corner
  (`runs/signoff_50b310d.rst`).
- The tree's setup repair runs without the buffer move, which built the
  rebuffer chains (`runs/rebuffer_chains.rst`); no chained cell was left on
  the trees of signoff-7 and tree-8. Global route and the ECO keep the
  move: without it global route ended at -1.682 ns (signoff-7).
- The cause of the ECO's GRT-0703 stops, and why the ECO keeps its whole
  global route (`runs/grt_0703.rst`).
- The causes of the DRC markers of signoff-3, in the grid scripts
  (`runs/drc_grid.rst`), on the floorplan grid only.
- The cause of the rtl check's failure, in synthesis (`runs/rtl_check.rst`),
  on the synthesized and placed databases only.
- One more surviving mutant killed by a port-level test, and the rest
  explained or listed in the test plan.

What is open, in order of work:

- A whole `make signoff` that ends, at one commit. Signoff-8 carries every
  fix above; the rtl, DRC, fanout and clock slew items wait for it, as do
  DRC, LVS, IR, the function and logic checks and the project's checks on a
  routed database of this synthesis and grid. No run since signoff-3 has
  started from a clean checkout and ended.
- The active-set unit spreads over the die: on the tree of bb36ebe its
  eight multiply-accumulate units span x = 373 to 2,485 um in a band
  between y = 470 and 1,110 um (one unit alone 1.2 mm wide), and the W
  register file is centred at 1,176, 1,376 um, north-west of them. No region or
  guide has been tried yet. Setup met on signoff-5's ECO without one.
- At global route the flow's setup repair takes hold from -0.82 ns
  (1,210 endpoints) to -2.51 ns (3,087 endpoints), and the hold repair
  after it ran for most of that step's 2 hours 14 minutes (signoff-8).
  Which setup move does it is not found; buffer removal was ruled out
  (signoff-9).
- The tree still needs about 1,900 balancing buffers, because every
  group's units spread over the die.
- CI takes 38.5 minutes against the 20 aimed at, most of it the bench and
  mutant runs of the function lane. The bench runs take 44 s together, over
  the 40 s after which sign-off's mutant runs slow down. Placing without the
  timing- and routability-driven passes in CI was tried on 4 threads:
  global placement took 2.0 minutes (11.7 with them on 12 threads), but
  scan stitching then took 7.0 minutes instead of 0.5 and repair 3.6
  instead of 0.9, and the flow lane still took 21 minutes, so it was not
  kept.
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
