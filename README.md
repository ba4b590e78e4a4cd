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

![Routed layout, cells coloured by unit](runs/signoff_2982301.png)

The picture is the final (electrical) database of run `signoff-13`, commit
2982301: cells coloured by unit, with the SRAMs, the keep-out, the pins and
the supply taps.

## Status

Release 1.1 is commit 2982301, and it is signed off: its `make signoff
NUM_CORES=12` from a clean checkout (run `signoff-13`, record
`runs/signoff_2982301.rst`) ended `SIGNOFF PASS`, with 29 checks passed and
none failed or pending, and every project check passed on the same
database: layout, hold buffers, scan simulation and wells beside sign-off,
skew and shift IR after it on its parasitics, and make exited without
error. The checkout was not moved during the run. The table below gives
that run's figures.

The head is not signed off. Its layout, commit ed0108e, went through
`make signoff NUM_CORES=12` from a clean checkout (run `signoff-14`,
record `runs/signoff_ed0108e.rst`, final layout picture
`runs/signoff_ed0108e_final.png`): sign-off ended `SIGNOFF FAIL` with 28
checks passed, setup +0.026 ns and hold +0.016 ns among them, and one
failed, `equiv` (10,178 of 10,634 registers' next states and 13 SRAM
clock inputs reported as differing from the synthesized netlist). Run
alone on the same database and files (`signoff run --only equiv`), the
same check read 10,642 registers and passed all six items, for the base,
ECO and electrical databases alike; the exported final netlist is byte for
byte the full run's. That item stands in `signoff/pending` with a 'tool:'
reason, the run alone standing in, and the run is not signed off. The
hold-buffer, wells and chain checks passed beside sign-off, the layout
check failed on utilization alone (51.84%, pending), and the skew check
(clk 0.525 ns slow) and shift IR (VDD 1.440%) passed after it; `make`
took 5 h 59 min. The head differs from
2982301 in these ways:

- release 1.2's clock structure (the regional tree, the test-mode clock
  constraints, the pre- and post-CTS hooks and the ECO among 27 files
  changed since 8e80a8c), with a tap rule added at 0565462, the ECO's
  test-mode hold step reading `func` setup since 556d7ff, and slew and
  capacitance repaired on the global routes before detailed routing since
  fdf01d0, and the endmember SRAMs at the west edge of the core since
  ed0108e;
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

The first layout of the mends, the release run `make signoff
NUM_CORES=12` from a clean checkout of 2edad46 (record
`runs/signoff_2edad46.rst`), routed clean but was stopped in the ECO: one
region's tap stood across the lane bank row from its H-tree branch, `clk`
was spread by 1.033 ns on sign-off's extraction of the routed base, the
ECO's balance took 584 buffers, and setup was -1.297 ns after its first
repair round. The tap rule of 0565462 puts such a tap beside its branch;
on the same placement (trial t1, `runs/tap_placement.rst`) it brought the
spread at global route from 0.968 to 0.586 ns and passed the skew check
there, but after detailed routing sign-off's extraction read `clk` from
3.460 to 4.176 ns slow (0.716 ns), the ECO's balance again took 704
buffers, and its setup repair went from -1.479 ns (the same W-file clock
gate enable as the release run's) to -0.906 ns at the W-file's candidate
registers, where t1 was stopped. Trial t2 (`runs/wfile_paths.rst`) ran
the head's flow with slew and capacitance repaired on the global routes
before detailed routing (fdf01d0) at 12 threads on the same placement: it
routed clean, and its routed base read -0.88 ns of setup before the ECO
against t1's -3.78 ns; its ECO's first setup round still ended 0.894 ns
short at the W file's ring registers, and t2 was stopped there. The
second release run, `make signoff NUM_CORES=12` from a clean checkout of
ed0108e (record `runs/signoff_ed0108e.rst`), moved the endmember SRAMs
out of the active-set unit's way: the tree step met setup (+0.02 ns on
the placement estimate), it routed clean, and the ECO took setup on
sign-off's extraction of the routed base from -1.47 to -0.36 ns (hold
+0.08 ns), where its repair stopped on paths that run round the east end
of the upper lane bank row from multiply-accumulate units placed south of
it. That figure is the ECO's own estimate; once its changed nets were
routed, sign-off's extraction of the ECO database read setup +0.026 ns
and hold +0.016 ns at worst over the three modes and corners, the
electrical round found nothing to mend, and sign-off read the same. Sign-off's equiv, size,
structure and rtl checks passed on the release run's routed netlist (size:
95,524 logic cells of at most 96,000); its function checks (lock, design,
bench, coverage, mutants) passed at b08e678 on the RTL of release 1.1, and
in the local CI run of 1ac7c9c on the head's RTL.

The one miss of release 1.0 (run `signoff-12`, 9dfb832: capacitance 303.4
fF against 300 fF at `u_aset/_19750_/X`) is closed by the electrical round
after the ECO (`make electrical`), which sized that driver up from
`sg13g2_a21o_1` to `_2` and rerouted four nets. The flow repeats exactly
at 12 threads: the synthesized netlist, the routed base and the ECO
database of signoff-13 are bit for bit those of signoff-12, and the
electrical database is that of the round's trial.

| target | specification | measured | run and commit |
|---|---|---|---|
| sustained rate at the workload (P = 8, a quarter of pixels with one step) | at most 140 cycles a pixel | 129 (`bench_pixel_cycles`) | signoff-13, 2982301 |
| longest active-set step, P = 16 | at most 40 cycles | 38 (`bench_max_step_cycles`) | signoff-13, 2982301 |
| testbench runs, RTL | all pass | 16 of 16 bench items | signoff-13, 2982301 |
| coverage, lines and branches | 90% each | 99.57% and 97.34% | signoff-13, 2982301 |
| mutants caught | 26 of 30, 14 of 20 in control | 28 of 30 (93.3%), 16 of 20 (80%); with the `p16` gap check 28 of 30 and 17 of 20 (85%) | signoff-13, 2982301; function checks at b08e678 |
| abundance error against double-precision FCLS (workload) | stated in the specification | mean 11.9 LSB (no step), 14.3 LSB (one step) | `pytest tests/test_unmix.py -k accuracy` |
| synthesized cells, buffers and ties aside | at most 96,000 (sign-off size check) | 90,533 logic cells (96,462 synthesized) | signoff-13, 2982301 |
| setup, all modes, slow corner, extracted | slack >= 0 | func +0.0855 ns; shift and capture +0.0854 ns | signoff-13, 2982301 |
| hold, all modes, every corner, extracted | slack >= 0 | +0.0280 ns (func, fast corner) | signoff-13, 2982301 |
| slew, capacitance, fanout | Liberty limits | met at every corner; worst capacitance 293.4 fF (limit 300), worst slew 0.511 ns at an SRAM input (limit 0.595) | signoff-13, 2982301 |
| clock slew | 150 ps | 70.5 ps worst | signoff-13, 2982301 |
| port register skew | 0.5 ns in clk, 1.016 ns in the shift groups | clk 0.104 ns, shift groups up to 0.151 ns | signoff-13, 2982301 |
| skew in `clk` and each shift group, every sink, extracted (project check) | 0.6 ns | clk 0.443 ns slow, 0.246 typ, 0.194 fast; shift groups 0.153 to 0.443 ns | signoff-13, 2982301 |
| clock insertion, slow, extracted | | sign-off's clock latency 5.011 ns, clock skew 0.422 ns | signoff-13, 2982301 |
| equivalence, structure, crossings, gate-level simulation, SDC, constraints, exceptions | pass | pass | signoff-13, 2982301 |
| netlist against RTL (rtl) | proved | passes; 10 of 10,301 registers' next states rest on 64 random runs of 20,000 cycles | signoff-13, 2982301 |
| routing, antennas, grid, macros, placement | clean | clean (0 router violations, 6,747,251 um of wire) | signoff-13, 2982301 |
| DRC and LVS | clean | clean (the kit's extra rules and density not run, as sign-off notes) | signoff-13, 2982301 |
| static IR drop, unmixing workload | 1.6% per rail at its own power | VSS 0.508%, VDD 0.410% at 78.95 mW | signoff-13, 2982301 |
| static IR drop, scan shift with random fill (project check) | 1.6% at its own power (2% at 1.25 times) | VDD 1.573% (1.966%), VSS 1.460% (1.825%) at 145.0 mW | signoff-13, 2982301 |
| hold buffers (project check) | under 10% of cell area | 1.16% (1,383 cells, test-mode delay cells included) | signoff-13, 2982301 |
| utilization over core less keep-out (project check) | 53% within 1 point | 52.27% | signoff-13, 2982301 |
| outline | 1.4:1, at most 5,323,500 um2 | 2,730 x 1,950 um (1.400), 5,323,500 um2 | signoff-13, 2982301 |
| standard-cell area, placed cells | | 1,811,063 um2, 121,442 cells | signoff-13, 2982301 |
| power, unmixing workload | | 78.95 mW, of it 43.5 mW in the clock network | signoff-13, 2982301 |
| scan groups and chains | 16 chains, four groups, lengths within 5% | 642 to 643 flops a chain, 3 lockup latches, traced in the final netlist | signoff-13, 2982301 |
| run time of `make signoff`, 12 threads | | 6 h 41 min in all, 6 h 23 min to sign-off's verdict (base flow 2 h 05 min, ECO with its extraction 1 h 49 min, electrical round with its extraction 60 min, sign-off 88 min, skew and shift IR after it 18 min) | signoff-13, 2982301 |
| CI time | about 20 minutes | 2,944 s (49 min) at 1ac7c9c, `.ci/run` in a clean clone with HOME empty, 8 of 8 steps passed, on a machine loaded 20 to 28 on 15 cores by a sign-off run and a detailed route; the `lanes` step took 2,499 s there, in a lane of its own; 977 s for release 1.1 on an idle machine | local run of 1ac7c9c; local run of a14f9d6 |

Utilization is the project's own figure: standard cells plus macros over the
core less the keep-out. Sign-off's `utilisation_pct` counts the whole core
(51.64% on signoff-13). The project's own checks (skew, hold buffers, shift
IR, layout, chains, scan simulation, wells) are described in
`flow/checks/README.rst`. `make signoff` runs them beside the sign-off
command, and skew and shift IR after it, on sign-off's extracted parasitics.
The hand-off views of the release database are built by `make views`
(`doc/integration.rst`); on signoff-13's database every view that it
builds passed its check. Three views are not built yet (Integration notes,
Not yet available): timing models of the `shift` and `capture` modes, an
SDC that stands alone, and an abstract that leaves the keep-out open.

Closed, each with its run record:

- Mutant 103 (`u_proj.advance`): the specification gives the output gap
  after a pixel with two or more steps (Engine specification, section
  Throughput), and `p16` checks it; the mutant makes each of the 14 gaps
  three cycles longer and fails the run (`tb/README.rst`, Mutants).

- Sign-off: run `signoff-13` at 2982301, `SIGNOFF PASS` from a clean
  checkout, the project's checks passing on the same database
  (`runs/signoff_2982301.rst`).
- Slew and capacitance: the electrical round after the ECO reads
  sign-off's extraction of the ECO database and mends what is over; on
  signoff-13 it sized one driver up and rerouted four nets clean
  (`runs/electrical_round.rst`). Why the ECO left that pin is read from its
  log: its fallback buffers only nets over the bare limit, while its
  `repair_design` works to a 20% margin.
- Skew: the project's skew check read sign-off's SPEF without its divider,
  so 2,298 loaded nets, the tree builder's clock nets among them, had no
  parasitics; every skew miss since signoff-3 (0.980 ns on signoff-10) came
  from that reading (`runs/spef_divider.rst`).
- Setup and hold: with global route repairing no timing, the ECO's repair
  held to 21 ps after routing, and every mode meets setup and hold at
  sign-off (`runs/signoff_9dfb832.rst`).
- Shift IR: with the 42 rail stacks of the grid hook, the drop passes on a
  routed database (`runs/shift_ir_rail_stacks.rst`).

Release 1.2, in progress: a clock structure built by script from the
floorplan (`doc/floorplan.rst`, Clock structure; records
`runs/clock_structure_trials.rst` and `runs/clock_structure_flow.rst`).
`clk` runs from its pin along a trunk to the core's centre and down one
H-tree to a tap in each of 16 regions, where copies of the group gates and
enable gates sit, each with a local tree of fixed depth; where a row of
SRAMs cuts a region, gate copies, parts and local trees stay on one side
of it (zones); the tree builder builds only the APB registers' tree, and
the upper clock nets route on Metal4 and Metal5. Its one whole `make
signoff` is the rehearsal reh (`runs/signoff_rehearsal_db0c127.rst`): a
clean checkout of db0c127, the flow on release 1.1's RTL, without the
three mends above, so its figures do not stand in the table above. The
release run at 2edad46, with the mends, was stopped in its ECO, and t1 is
the tap rule's trial on that run's placement. Figures, slow corner unless
stated:

| figure | release 1.1 | regional tree | run |
|---|---|---|---|
| routed `clk` spread before the ECO, sign-off's extraction, slow, typical, fast | 1.152 ns slow (signoff-13) | 0.490, 0.362, 0.259 ns | c8 |
| `clk` spread after the ECO, skew check on sign-off's parasitics | 0.443 ns slow (signoff-13) | 0.445, 0.333, 0.244 ns | reh |
| `make signoff` from a clean checkout | `SIGNOFF PASS`, 6 h 41 min at 12 threads | `SIGNOFF PASS`, layout check failing on utilization alone, 4 h 49 min at 10 threads | reh |
| largest shift group spread, same | - | 0.500 ns | c8 |
| mean `clk` arrival on sign-off's extraction, before the ECO | - | 3.344 ns | c8 |
| ECO balance buffers | 697 | 2 (reh, c8), 493 (c6) | reh, reh8, rehearsal on c6 |
| setup slack after the ECO, electrical round's session | - | +0.10 ns (c8), +0.04 ns (c6) | reh8, rehearsal on c6 |
| sign-off's clock latency, slow | 5.011 ns | 3.199 ns (3.443 on c6) | reh |
| clock power, unmixing workload (total) | 43.54 mW (78.95) | 26.84 mW (62.19) | reh |
| setup, hold slack, worst mode | +0.0855, +0.0280 ns | +0.1040, +0.0290 ns | reh |
| shift IR, VDD at the script's power | 1.573% at 145.0 mW | 1.567% at 139.0 mW | reh |
| utilization over the core less the keep-out | 52.27% | 50.56% | reh |
| clock buffers after the tree step | 5,774 (195,835 um2) | 4,108 (120,179 um2) | c8 |
| routed `clk` spread and mean arrival before the ECO on a re-sized outline (trials) | - | 0.575, 0.424, 0.337 ns, 3.630 ns (s1); 0.704 ns slow, 3.499 ns (s2u); at global route 0.792 ns slow, 3.281 ns (o1) | s1, s2u, o1 |
| `clk` spread at global route, skew check, slow, typical, fast, on the mends' placement | - | 0.968, 0.772, 0.642 ns, median 3.436 ns (release run); 0.586, 0.455, 0.384 ns, median 3.542 ns (tap beside its branch) | release run at 2edad46, t1 |
| routed `clk` before the ECO, sign-off's extraction, on the mends' placement | - | 3.209 to 4.242 ns slow, 1.515 to 2.149 ns fast, 584 balance buffers, setup -1.297 ns after the first repair round (release run); 3.460 to 4.176 ns slow, 1.686 to 2.098 ns fast, 704 balance buffers, setup -0.906 ns and hold +0.08 ns after every repair round (t1); 3.406 to 4.130 ns slow, 1.662 to 2.076 ns fast, setup -0.88 ns before the ECO, 724 balance buffers (t2) | release run at 2edad46, t1, t2 |

Runs c6 and c8 are the tree step, global and detailed routing of the
structure on the placement of 2982301 (c6 before the zones, c8 with them,
scripts of commits 8e80a8c and f82efac); s1 is the flow from the
floorplan on, with the outline re-sized and the scripts of 6541b52 (trials
in `runs/clock_structure_flow.rst`, The outline). The rehearsal is the ECO, the
electrical round, sign-off and the project's checks on c6's routed
database with the scripts of e360c8a (`runs/eco_signoff_rehearsal_c6.rst`);
its folder held no synthesized netlist at first, and a later `--only
equiv,gatesim,size` run on the same database passed all three, so every
sign-off check passed on it (equivalence reads the copied clock gates as
the RTL's). reh8 is the same ECO and the electrical
round on c8's routed database, stopped before the sign-off command. reh
ran beside the session's other runs, at ten threads.

What is open, in order of work:

- The sign-off of the three RTL mends with release 1.2's clock
  structure: run `signoff-14` at ed0108e passed every check but `equiv`,
  which failed inside the full run and passed alone on the same files
  (`runs/signoff_ed0108e.rst`, `signoff/pending`). Next: a `make signoff
  NUM_CORES=12` from a clean checkout at the start of a session, to see
  whether `equiv` fails there again; what made it fail was not found.
  Margins are thin: setup +0.026 ns and hold +0.016 ns. The
  ECO's setup repair stopped 0.36 ns short on its own estimate, on paths
  from multiply-accumulate units placed in the band between the lanes and
  the upper lane bank row, whose nets go round the row's east end; trial
  e4 (both bank rows at the core's east edge, `runs/wfile_paths.rst`)
  improved those paths at global route, and is not in the flow since the
  run met timing without it. The ECO's balance (738 buffers at ed0108e
  for a routed spread of 0.62 ns) is still as it was.
- Accuracy outside the workload (Unmixing, Error budget). On
  ill-conditioned models (condition 147 to 800 at P = 9 to 16) the pixels
  that lost sum-to-one now sum to one, but their abundances stay far from
  fully constrained least squares (largest error full scale for the median
  of them), because the drifted 16-bit W and 24-bit s pick other pivots.
  Pixels 3 to 6 times as bright as the endmembers are a mean of 11,352 LSB
  off on the workload's own model, as before the mend. Only wider W and s
  would mend either.
- Utilization (in `signoff/pending`): the regional tree takes about 78,600
  um2 (4.3%) of cells out of the block, so over the outline of RTL freeze
  utilization was 50.56% after the ECO on release 1.1's RTL (reh) against
  53% within 1 point. Three re-sized outlines each missed a clock target
  (s1: mean arrival 3.630 ns; s2u: routed spread 0.70 ns; o1, 2,709 x
  1,935 um: 0.79 ns at global route, `runs/clock_structure_flow.rst`), so
  the flow keeps release 1.1's outline. With the mends' packer fill the
  routed base of the release run at 2edad46 read 51.78% before its ECO,
  and run `signoff-14` at ed0108e 51.84% after its ECO and electrical
  round.
- An SRAM's clock pin and its capture registers are not put on one leaf by
  the structure script, as the plan's SRAM read margin assumes; on c8's
  extraction the pixel buffer's pins are 0.209 ns and lane 1's bank 0.292
  ns from their capture registers, and at global route of the release run
  at 2edad46 the upper lane banks' pins 0.27 to 0.47 ns. With the tap
  beside its branch (t1) every SRAM pin was within 0.2 ns at global route.
  The skew check reports this figure without failing on it (review finding
  CS-2 in `doc/design_review.rst`).
- The layout and chain checks, corrected for the regional tree's gate
  copies, passed in the rehearsal and, utilization aside, on the routed
  base of the release run at 2edad46 (16 chains of 663 to 664 flops); the
  ECO's antenna step (98 diodes on 81 nets on reh, worst gate pin left at
  89.9%) ran in the rehearsal only.
- In release 1.1 the routed tree spreads clk by 1.15 ns before the ECO
  (3.950 to 5.102 ns slow), where the tree step left one target of 4.133
  ns on the placement estimate; the ECO's balance closes it with 697
  buffers, and the clock network takes 43.5 of 78.95 mW. The regional tree
  of release 1.2 is the answer under way.
- Margins are thin: in release 1.1 setup +0.085 ns, hold +0.028 ns and
  the worst capacitance 293.4 of 300 fF; in release 1.1 and in reh shift
  IR 0.03 points under its limit at the script's power.
- `--only parasitics` of the sign-off command also runs its timing, so the
  ECO and the electrical round each wait about 33 minutes for a 2-minute
  extraction.
- The engine remains far above the plan's 26,000 synthesized cells, mostly
  in the active-set unit. With the mends, sign-off's size check counts
  95,524 logic cells against its ceiling of 96,000 (release run at
  2edad46, routed base; release 1.1: 90,533), so 476 cells are left.
- The control unit's wait after the APB reset has no failing test; it is
  listed as a weakness in the test plan.
- Release 1.1 has two cell inputs with no antenna margin:
  `u_aset/s_pivot[13]` pin D and `fanout44877` pin A, read 199.3 and 199.8
  against 200 by OpenROAD and 200.3 and 200.5 by a stricter reading of the
  kit's deck (`runs/antenna_strict_2982301.rst`). The ECO's new antenna
  step mends such pins; the strict reading's flag on the clock input of
  the SRAM of `u_endm[1]` (244.6), which OpenROAD counts as protected by its
  driver on Metal3, is left as it is.
- CI time follows the machine's load: 977 s for release 1.1 on an idle
  machine, 2,944 s at 1ac7c9c on a loaded one. The head's testbench runs
  take 45 to 51 s in all (sign-off advises 40 s, above which gate-level
  simulation and mutants slow down), and the `lanes` step builds the
  engine twice with Verilator, so CI is over its 20-minute aim: the CI
  service took 1,482 s at 2edad46.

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
