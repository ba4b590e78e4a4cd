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

![Routed layout, cells coloured by unit](runs/signoff_696bcd0.png)

The picture is the final (electrical) database of run `signoff-16`, commit
696bcd0 (release 1.2): cells coloured by unit, with the SRAMs, the
keep-out, the pins and the supply taps.

## Status

Release 1.2 is commit 696bcd0, and it is signed off: its `make signoff
NUM_CORES=12` from a clean checkout (run `signoff-16`, record
`runs/signoff_696bcd0.rst`) ended `SIGNOFF PASS`, with 29 checks passed
and none failed, and `make` exited without error after 3 h 54 min. On the
same database the hold-buffer, wells, chain and scan simulation checks
passed beside sign-off, and the skew and shift IR checks after it on its
parasitics. The layout check passed every line but utilization (51.84%
against 53% within 1 point), which stays open in `signoff/pending`. The
checkout was not moved during the run. The same database passed the
release bars too (`signoff run --release`, `SIGNOFF PASS` with 30 checks,
the run's figures matching `runs/signoff.csv`). The table below gives
that run's figures. The head differs from 696bcd0 in run records, documents and
`signoff/pending` only.

Release 1.2 differs from release 1.1 (commit 2982301, run `signoff-13`,
record `runs/signoff_2982301.rst`) in these ways:

- the clock structure: a regional tree built by script from the floorplan
  (section Clock structure below), the test-mode clock constraints, the
  pre- and post-CTS hooks and the ECO's clock balance, with slew and
  capacitance repaired on the global routes before detailed routing
  (fdf01d0), and the endmember SRAMs at the west edge of the core
  (ed0108e);
- three RTL mends: the active-set unit keeps sum-to-one on ill-conditioned
  models and bright pixels (a Euclidean sum-to-one where 1^T s has
  drifted, and an exact output sum by the packer's fill; Unmixing,
  Sum-to-one and Output), FINAL writes the pseudo-inverse rows in the
  layout of 9 and 10 lanes, and STATUS shows the end of a run as one
  event. Each has tests that failed before it (the testbench's
  `sum_to_one` and `run_end` runs and its sum check on every vector, `make
  lanes`, and the unit benches);
- the testbench: those runs and checks, and a check of the output gap in
  `p16`, which catches mutant 103.

The build inputs of 696bcd0 are those of ed0108e, and the run repeats
run `signoff-14` at ed0108e (record `runs/signoff_ed0108e.rst`) bit for
bit: the synthesized netlist and the base, ECO and electrical databases
have the same checksums, as the flow repeats exactly at 12 threads. In
signoff-14 the sign-off command's `equiv` check failed inside the full run
(10,178 of 10,634 registers reported as differing) while it passed alone
on the same files; run again on that database (run `signoff-15`, three
threads) and inside signoff-16 (12 threads, beside the project checks as
in signoff-14), it read 10,642 registers and passed. What made it read
otherwise in signoff-14 was not found. The first layout of the mends (the
release run at 2edad46, `runs/signoff_2edad46.rst`) was stopped in its
ECO; the trials between it and ed0108e are in `runs/tap_placement.rst`
and `runs/wfile_paths.rst`.

| target | specification | measured | run and commit |
|---|---|---|---|
| sustained rate at the workload (P = 8, a quarter of pixels with one step) | at most 140 cycles a pixel | 129 (`bench_pixel_cycles`) | signoff-16, 696bcd0 |
| longest active-set step, P = 16 | at most 40 cycles | 38 (`bench_max_step_cycles`) | signoff-16, 696bcd0 |
| testbench runs, RTL | all pass | 16 of 16 bench items | signoff-16, 696bcd0 |
| coverage, lines and branches | 90% each | 99.58% and 97.32% | signoff-16, 696bcd0 |
| mutants caught | 26 of 30, 14 of 20 in control | 28 of 30 (93.3%), 17 of 20 (85%) | signoff-16, 696bcd0 |
| abundance error against double-precision FCLS (workload) | stated in the specification | mean 11.9 LSB (no step), 14.3 LSB (one step) | `pytest tests/test_unmix.py -k accuracy` |
| synthesized cells, buffers and ties aside | at most 96,000 (sign-off size check) | 95,524 logic cells (101,825 synthesized) | signoff-16, 696bcd0 |
| setup, all modes, slow corner, extracted | slack >= 0 | func +0.0261 ns; shift and capture +0.0260 ns | signoff-16, 696bcd0 |
| hold, all modes, every corner, extracted | slack >= 0 | +0.0163 ns (fast corner, every mode) | signoff-16, 696bcd0 |
| slew, capacitance, fanout | Liberty limits | met at every corner; worst slew 0.485 ns at an SRAM input (limit 0.595), worst capacitance 50.2 fF at an SRAM output (limit 64) | signoff-16, 696bcd0 |
| clock slew | 150 ps | 63.6 ps worst | signoff-16, 696bcd0 |
| port register skew | 0.5 ns in clk, 1.016 ns in the shift groups | clk 0.166 ns, shift groups up to 0.193 ns | signoff-16, 696bcd0 |
| skew in `clk` and each shift group, every sink, extracted (project check) | 0.6 ns | clk 0.525 ns slow, 0.421 typ, 0.350 fast; shift groups 0.383 to 0.490 ns slow | signoff-16, 696bcd0 |
| clock insertion, slow, extracted | | sign-off's clock latency 2.971 ns, clock skew 0.500 ns | signoff-16, 696bcd0 |
| equivalence, structure, crossings, gate-level simulation, SDC, constraints, exceptions | pass | pass | signoff-16, 696bcd0 |
| netlist against RTL (rtl) | proved | passes; 37 of 34,004 compare points rest on 64 random runs of 20,000 cycles | signoff-16, 696bcd0 |
| routing, antennas, grid, macros, placement | clean | clean (0 router violations, 6,876,778 um of wire) | signoff-16, 696bcd0 |
| DRC and LVS | clean | clean (the kit's extra rules and density not run, as sign-off notes) | signoff-16, 696bcd0 |
| static IR drop, unmixing workload | 1.6% per rail at its own power | VSS 0.342%, VDD 0.319% at 62.17 mW | signoff-16, 696bcd0 |
| static IR drop, scan shift with random fill (project check) | 1.6% at its own power (2% at 1.25 times) | VDD 1.440% (1.800%), VSS 1.409% (1.761%) at 142.0 mW | signoff-16, 696bcd0 |
| hold buffers (project check) | under 10% of cell area | 0.41% (491 cells, test-mode delay cells included) | signoff-16, 696bcd0 |
| utilization over core less keep-out (project check) | 53% within 1 point | 51.84%, open (`signoff/pending`) | signoff-16, 696bcd0 |
| outline | 1.4:1, at most 5,323,500 um2 | 2,730 x 1,950 um (1.400), 5,323,500 um2 | signoff-16, 696bcd0 |
| standard-cell area, placed cells | | 1,788,848 um2, 124,451 cells | signoff-16, 696bcd0 |
| power, unmixing workload | | 62.17 mW, of it 26.80 mW in the clock network | signoff-16, 696bcd0 |
| scan groups and chains | 16 chains, four groups, lengths within 5% | 663 to 664 flops a chain, 3 lockup latches, traced in the final netlist | signoff-16, 696bcd0 |
| run time of `make signoff`, 12 threads | | 3 h 54 min in all (base flow 1 h 11 min, ECO with its extraction 1 h 20 min, electrical round with its extraction 28 min, sign-off 46 min, skew and shift IR after it 9 min) | signoff-16, 696bcd0 |
| CI time | about 20 minutes | 1,260 s (21 min) for 696bcd0 on the CI service | CI of 696bcd0 |

Utilization is the project's own figure: standard cells plus macros over the
core less the keep-out. Sign-off's `utilisation_pct` counts the whole core
(51.21% on signoff-16). The project's own checks (skew, hold buffers, shift
IR, layout, chains, scan simulation, wells) are described in
`flow/checks/README.rst`. `make signoff` runs them beside the sign-off
command, and skew and shift IR after it, on sign-off's extracted parasitics.
The hand-off views of the release database are built by `make views`
(`doc/integration.rst`); on signoff-16's database every view that it
builds passed its check (25 of 25 lines). Three views are not built yet (Integration notes,
Not yet available): timing models of the `shift` and `capture` modes, an
SDC that stands alone, and an abstract that leaves the keep-out open.

Closed, each with its run record:

- Sign-off of release 1.2: run `signoff-16` at 696bcd0, `SIGNOFF PASS`
  from a clean checkout, the project's checks passing on the same database
  but for utilization (`runs/signoff_696bcd0.rst`).
- Sum-to-one, the row layout of 9 and 10 lanes, and the end of a run in
  STATUS: mended in the RTL and the model at 2edad46, each with tests that
  failed before the mend, and laid out and signed off in release 1.2.
- Mutant 103 (`u_proj.advance`): the specification gives the output gap
  after a pixel with two or more steps (Engine specification, section
  Throughput), and `p16` checks it; the mutant makes each of the 14 gaps
  three cycles longer and fails the run (`tb/README.rst`, Mutants).
- Clock latency and clock power: the regional tree of release 1.2 takes
  sign-off's clock latency from 5.011 ns (release 1.1) to 2.971 ns and the
  clock network's share of the workload's power from 43.5 of 78.95 mW to
  26.80 of 62.17 mW (signoff-13, signoff-16).
- Slew and capacitance: the electrical round after the ECO reads
  sign-off's extraction of the ECO database and mends what is over; on
  signoff-13 it sized one driver up and rerouted four nets clean
  (`runs/electrical_round.rst`), and on signoff-16 it found nothing over.
- Skew: the project's skew check read sign-off's SPEF without its divider,
  so 2,298 loaded nets, the tree builder's clock nets among them, had no
  parasitics; every skew miss since signoff-3 (0.980 ns on signoff-10) came
  from that reading (`runs/spef_divider.rst`).
- Shift IR: with the 42 rail stacks of the grid hook, the drop passes on a
  routed database (`runs/shift_ir_rail_stacks.rst`).
- Antenna margin: the ECO's antenna margin step put 71 diodes on the 65
  nets whose gate pins were over 90% of their ratio in release 1.2, and a
  stricter reading of the kit's deck, in which a diode counts on a layer
  only if the net up to that layer holds it, wrote 0 markers on its GDS,
  against 28 on release 1.1's (`runs/signoff_696bcd0.rst`,
  `runs/antenna_strict_2982301.rst`).

## Clock structure

The clock structure is built by script from the floorplan
(`doc/floorplan.rst`, Clock structure; records
`runs/clock_structure_trials.rst` and `runs/clock_structure_flow.rst`).
`clk` runs from its pin along a trunk to the core's centre and down one
H-tree to a tap in each of 16 regions, where copies of the group gates and
enable gates sit, each with a local tree of fixed depth; where a row of
SRAMs cuts a region, gate copies, parts and local trees stay on one side
of it (zones), and a region's tap stands beside its H-tree branch
(0565462). The tree builder builds only the APB registers'
tree, and the upper clock nets route on Metal4 and Metal5. Figures, slow
corner unless stated:

| figure | release 1.1 (signoff-13) | release 1.2 (signoff-16) |
|---|---|---|
| routed `clk` spread before the ECO, sign-off's extraction | 1.152 ns (3.950 to 5.102 ns) | 0.623 ns (2.646 to 3.269 ns) |
| ECO balance buffers | 697 | 738 |
| `clk` spread after the ECO, skew check, slow, typical, fast | 0.443, 0.246, 0.194 ns | 0.525, 0.421, 0.350 ns |
| largest shift group spread, same | 0.443 ns | 0.490 ns |
| sign-off's clock latency and clock skew | 5.011 ns, 0.422 ns | 2.971 ns, 0.500 ns |
| clock power, unmixing workload (total) | 43.54 mW (78.95) | 26.80 mW (62.17) |
| setup, hold slack, worst mode | +0.0855, +0.0280 ns | +0.0260, +0.0163 ns |
| shift IR, VDD at the script's power | 1.573% at 145.0 mW | 1.440% at 142.0 mW |
| utilization over the core less the keep-out | 52.27% | 51.84% |

Release 1.2 carries the three RTL mends as well as the tree, so its
setup, power and cell figures are not the tree's alone. The rehearsal reh
(`runs/signoff_rehearsal_db0c127.rst`) ran the structure on release 1.1's
RTL: `SIGNOFF PASS`, clock latency 3.199 ns, clock power 26.84 of 62.19
mW, 2 balance buffers, utilization 50.56%.

What is open, in order of work:

- Utilization (in `signoff/pending`): the regional tree takes about 78,600
  um2 (4.3%) of cells out of the block, so over the outline of RTL freeze
  utilization was 50.56% after the ECO on release 1.1's RTL (reh) against
  53% within 1 point. Three re-sized outlines each missed a clock target
  (s1: mean arrival 3.630 ns; s2u: routed spread 0.70 ns; o1, 2,709 x
  1,935 um: 0.79 ns at global route, `runs/clock_structure_flow.rst`), so
  the flow keeps release 1.1's outline; release 1.2 reads 51.84% after
  its ECO and electrical round (signoff-16).
- Margins are thin: setup +0.026 ns and hold +0.016 ns in release 1.2.
  The ECO's setup repair stopped 0.36 ns short on its own estimate, on
  paths from multiply-accumulate units placed in the band between the
  lanes and the upper lane bank row, whose nets go round the row's east
  end; the routed nets came out faster. Trial e4 (both bank rows at the
  core's east edge, `runs/wfile_paths.rst`) improved those paths at
  global route, and is not in the flow.
- The ECO's clock balance still takes 738 buffers for a routed `clk`
  spread of 0.62 ns in release 1.2 (2 in the rehearsal reh, on release
  1.1's placement).
- Accuracy outside the workload (Unmixing, Error budget). On
  ill-conditioned models (condition 147 to 800 at P = 9 to 16) the pixels
  that lost sum-to-one now sum to one, but their abundances stay far from
  fully constrained least squares (largest error full scale for the median
  of them), because the drifted 16-bit W and 24-bit s pick other pivots.
  Pixels 3 to 6 times as bright as the endmembers are a mean of 11,352 LSB
  off on the workload's own model, as before the mend. Only wider W and s
  would mend either.
- An SRAM's clock pin and its capture registers are not put on one leaf by
  the structure script, as the plan's SRAM read margin assumes; in release
  1.2 the skew check reports 20 readings over its modes and corners of an
  SRAM pin 0.213 to 0.318 ns from its capture registers (the endmember
  SRAM of `g_endm[1]` worst), against the plan's 0.2 ns. The skew check
  reports this figure without failing on it (review finding CS-2 in
  `doc/design_review.rst`); the SRAM read paths meet setup in the run.
- `--only parasitics` of the sign-off command also runs its timing, so the
  ECO and the electrical round each wait for it: 18 and 17 minutes in
  signoff-16.
- The engine remains far above the plan's 26,000 synthesized cells, mostly
  in the active-set unit: sign-off's size check counts 95,524 logic cells
  against its ceiling of 96,000 in release 1.2, so 476 cells are left.
- The control unit's wait after the APB reset has no failing test; it is
  listed as a weakness in the test plan.
- CI time follows the machine's load: 1,260 s for 696bcd0 on the CI
  service, 2,944 s at 1ac7c9c locally on a loaded machine. The head's
  testbench runs take 45 to 51 s in all (sign-off advises 40 s, above which
  gate-level simulation and mutants slow down), and the `lanes` step builds
  the engine twice with Verilator.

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

## Scripts outside the flow

These scripts are kept for their run records; `make` and CI do not run
them. Each runs at the commit named, the one at which it was last
changed; the records say what each run found.

| script | what it does | commit | record |
|---|---|---|---|
| `flow/cts/tree_trial.tcl`, `tree_figures.tcl`, `gates_to_sinks.tcl`, `gates_central.tcl`, `gates_cloned.tcl`, `gates_fixed.tcl`, `groups_regional.tcl` | clock tree trials on a placement: a structure script and the tree builder alone, and the figures by group | a86af3d | `runs/clock_structure_trials.rst`, `runs/tree_trial_cloned.rst`, `runs/tree_trial_regional.rst` |
| `flow/cts/gates_regional.tcl`, `clock_dump.tcl`, `clock_picture.py` | the regional structure as a trial script, and the clock picture | 8e80a8c | `runs/clock_structure_trials.rst`, `runs/clock_structure_flow.rst` |
| `flow/cts/trunk_path.tcl`, `grt_unchain.tcl` | trunk clear of the macro rows (s2) and chain removal after global routing (s2u), each sourced from a hook as its header says | db0c127 | `runs/clock_structure_flow.rst`, The outline |
| `flow/cts/structure.tcl` | report of each clock gate and the mux against their sinks, written for release 1.1's tree | 0807c78 | none |
| `flow/eco/setup_diagnosis.tcl` | the ECO of 2edad46 up to its setup repair, then the W-file clock gate's path (the release run's worst endpoint) | the commit that adds it (its ECO part is that of 2edad46) | `runs/signoff_2edad46.rst`, ECO |
| `flow/eco/grt_0703_case.tcl` | smallest ECO that shows GRT-0703 in the incremental global route | 53caa56 | `runs/grt_0703.rst` |
| `flow/cts/mode_slack.sh` | setup and hold of a database in every mode, a corner a session | head | `runs/clock_tree_balance.rst` |

## Tools

The project needs the installed OpenROAD-flow-scripts with the IHP SG13G2
platform, OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog, Python 3
with NumPy and pytest, KLayout (for `make wells`), and the `signoff`
command, which is the project's sign-off: only its `SIGNOFF PASS` counts as
signed off.

## Use

    make ci                # the test command: model tests, sign-off function checks
                           # with mutants, four-state run, flow through global placement,
                           # constraint checks of every mode, early sign-off and the
                           # floorplan check
    make synth place       # the flow through placement, in build/flow
    make gds               # the flow to GDS
    make eco               # repair on the routed database, as the variant eco
    make electrical        # slew and capacitance round on the ECO database, on its
                           # extraction, as the variant electrical
    make signoff           # the flow to GDS, ECO and electrical round, sign-off and the
                           # project's layout checks on the variant electrical
    make -j4 views NUM_CORES=1 FLOW_VARIANT=electrical SIGNOFF_OUT=build/signoff/full
                           # the hand-off views of that database, checked
    signoff run signoff/emu_engine.toml --only lock,design,bench

`.ci/run` installs what CI needs and calls `make ci`.
