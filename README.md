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

![Routed layout, cells coloured by unit](runs/signoff_9dfb832.png)

The picture is the final (ECO) database of run `signoff-12`, release 1.0
(commit 9dfb832): cells coloured by unit, with the SRAMs, the keep-out, the
pins and the supply taps.

## Status

The design is **not signed off**. Release 1.0 is commit 9dfb832, tagged
`v1.0`: its `make signoff NUM_CORES=12` from a clean checkout (run
`signoff-12`, record `runs/signoff_9dfb832.rst`) ended `SIGNOFF FAIL` with
one miss, and every other sign-off check passed:

- capacitance 303.4 fF against 300 fF at one pin, `u_aset/_19750_/X` (an
  `sg13g2_a21o_1` driving one scan flop over a long net), in every mode at
  the slow corner. The ECO's rerouting lengthened that net from 283 to 301
  fF of wire. The ECO's fallback buffers only nets over the bare limit
  while its `repair_design` works to a 20% margin, and this net (285.3 fF
  before the ECO) fell between the two (`runs/electrical_round.rst`, read
  from the log, not shown in a session).

An electrical round on the routed ECO database, on sign-off's extraction of
that database, now follows the ECO in `make signoff` (`make electrical`,
`runs/electrical_round.rst`). Tried on signoff-12's ECO database, it sized
that one driver up (`sg13g2_a21o_1` to `_2`), rerouted four nets clean, and
sign-off's electrical and slack checks then passed (28 of 28 and 51 of 51
items; setup +0.0854 ns, hold +0.0280 ns). That is a trial with `--only
electrical,slack`, not a whole sign-off, and no clean `make signoff` with
the round has run. Its pending row is removed, since the next run should
not need it.

The run started from a clean checkout of d4c9cd2, and its checkout was
moved to 9dfb832 during detailed routing; that commit changes only the
project's skew and shift IR checks, the view scripts and documents, none of
which a flow stage reads (the record lists them). Setup (+0.085 ns), hold
(+0.028 ns), clocks, DRC, LVS, IR, routing, antennas, the RTL and
equivalence checks all pass.

Of the project's checks on the same database, skew, layout, scan
simulation and wells pass in `make signoff`. Shift IR failed there because
it read the flow's own SPEF, which cannot be read back into the flat
database; run by hand on sign-off's typical SPEF it passes (VDD 1.573%,
1.966% at 1.25 times). Hold buffers passed there at 0.48%, but that count
left out the flow's test-mode delay cells; counted with them (the check of
commit 670ed72, by hand) the figure is 1.16%. Both checks are mended in
`make signoff` after the release commit.

| target | specification | measured | run and commit |
|---|---|---|---|
| sustained rate at the workload (P = 8, a quarter of pixels with one step) | at most 140 cycles a pixel | 129 (`bench_pixel_cycles`) | signoff-12, 9dfb832 |
| longest active-set step, P = 16 | at most 40 cycles | 38 (`bench_max_step_cycles`) | signoff-12, 9dfb832 |
| testbench runs, RTL | all pass | 16 of 16 bench items | signoff-12, 9dfb832 |
| coverage, lines and branches | 90% each | 99.57% and 97.34% | signoff-12, 9dfb832 |
| mutants caught | 26 of 30, 14 of 20 in control | 28 of 30 (93.3%), 16 of 20 (80%) | signoff-12, 9dfb832 |
| abundance error against double-precision FCLS (workload) | stated in the specification | mean 11.9 LSB (no step), 14.3 LSB (one step) | `pytest tests/test_unmix.py -k accuracy` |
| synthesized cells, buffers and ties aside | at most 96,000 (sign-off size check) | 90,533 logic cells (96,462 synthesized) | signoff-12, 9dfb832 |
| setup, all modes, slow corner, extracted | slack >= 0 | func +0.0855 ns; shift and capture +0.0854 ns | signoff-12, 9dfb832 |
| hold, all modes, every corner, extracted | slack >= 0 | +0.028 ns (fast corner) | signoff-12, 9dfb832 |
| slew, capacitance, fanout | Liberty limits | capacitance over at 1 pin (303.4 fF against 300); slew and fanout met | signoff-12, 9dfb832 |
| clock slew | 150 ps | 70.5 ps worst | signoff-12, 9dfb832 |
| port register skew in clk | 0.5 ns | 0.104 ns | signoff-12, 9dfb832 |
| skew in `clk` and each shift group, every sink, extracted (project check) | 0.6 ns | clk 0.443 ns slow, 0.246 typ, 0.194 fast; shift groups 0.153 to 0.443 ns | signoff-12, 9dfb832 |
| clock insertion, slow, extracted | | sign-off's clock latency 5.011 ns, clock skew 0.422 ns | signoff-12, 9dfb832 |
| equivalence, structure, crossings, gate-level simulation, SDC, constraints, exceptions | pass | pass | signoff-12, 9dfb832 |
| netlist against RTL (rtl) | proved | passes; 10 of 32,984 compare points rest on 20,000 random cycles | signoff-12, 9dfb832 |
| routing, antennas, grid, macros, placement | clean | clean (0 router violations, 6,748,007 um of wire) | signoff-12, 9dfb832 |
| DRC and LVS | clean | clean (the kit's extra rules and density not run, as sign-off notes) | signoff-12, 9dfb832 |
| static IR drop, unmixing workload | 1.6% per rail at its own power | VSS 0.508%, VDD 0.410% at 78.9 mW | signoff-12, 9dfb832 |
| static IR drop, scan shift with random fill (project check) | 1.6% at its own power (2% at 1.25 times) | VDD 1.573% (1.966%), VSS 1.460% (1.825%) at 145.0 mW | database of signoff-12, check of 9dfb832 run by hand on sign-off's typical SPEF |
| hold buffers (project check) | under 10% of cell area | 1.16% (1,383 cells, test-mode delay cells included) | database of signoff-12, check of 670ed72, by hand |
| utilization over core less keep-out (project check) | 53% within 1 point | 52.27% | signoff-12, 9dfb832 |
| outline | 1.4:1, at most 5,323,500 um2 | 2,730 x 1,950 um (1.400), 5,323,500 um2 | signoff-12, 9dfb832 |
| standard-cell area, placed cells | | 1,811,062 um2, 121,442 cells | signoff-12, 9dfb832 |
| power, unmixing workload | | 78.9 mW, of it 43.5 mW in the clock network | signoff-12, 9dfb832 |
| scan groups and chains | 16 chains, four groups, lengths within 5% | 642 to 643 flops a chain, 3 lockup latches, traced in the final netlist | signoff-12, 9dfb832 |
| run time of `make signoff`, 12 threads | | 5 h 11 min (base flow 1 h 58 min, ECO 60 min, sign-off 72 min) | signoff-12, 9dfb832 |
| CI time | about 20 minutes | 1,300 s (21.7 min), `.ci/run` passed | the CI service's run of 2982301 |

Utilization is the project's own figure: standard cells plus macros over the
core less the keep-out. Sign-off's `utilisation_pct` counts the whole core
(51.64% on signoff-12). The project's own checks (skew, hold buffers, shift
IR, layout, chains, scan simulation, wells) are described in
`flow/checks/README.rst`. `make signoff` runs them beside the sign-off
command, and skew and shift IR after it, on sign-off's extracted parasitics.
The hand-off views of the release database are built by `make views`
(`doc/integration.rst`).

Closed in this pass, each with its run record:

- Skew: the project's skew check read sign-off's SPEF without its divider,
  so 2,298 loaded nets, the tree builder's clock nets among them, had no
  parasitics; every skew miss since signoff-3 (0.980 ns on signoff-10) came
  from that reading. Read whole, signoff-10's database spreads clk by
  0.510 ns, and signoff-12's passes (`runs/spef_divider.rst`).
- Setup and hold: with global route repairing no timing, the ECO's repair
  held to 21 ps after routing, and every mode meets setup and hold at
  sign-off (`runs/signoff_9dfb832.rst`).
- Shift IR: with the 42 rail stacks of the grid hook, the drop passes on a
  routed database (`runs/shift_ir_rail_stacks.rst`,
  `runs/signoff_9dfb832.rst`).
- A clean-checkout `make signoff` ran to its end in 5 h 11 min on 12
  threads.

What is open, in order of work:

- A clean `make signoff` with the electrical round, the first that could
  end `SIGNOFF PASS`; it should take about 70 minutes more than
  signoff-12's 5 h 11 min (an estimate from the trial's stage times).
- The routed tree spreads clk by 1.15 ns before the ECO (3.950 to 5.102 ns
  slow), where the tree step left one target of 4.133 ns on the placement
  estimate; the ECO's balance closes it with 697 buffers, and the clock
  network takes 43.5 of 78.9 mW.
- Shift IR passes with 0.03 points of margin at the script's power.
- `--only parasitics` of the sign-off command also runs its timing, so the
  ECO waits 33 minutes for a 2-minute extraction.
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
    make electrical        # slew and capacitance round on the ECO database, on its
                           # extraction, as the variant electrical
    make signoff           # the flow to GDS, ECO and electrical round, sign-off and the
                           # project's layout checks on the variant electrical
    make -j4 views NUM_CORES=1 FLOW_VARIANT=electrical SIGNOFF_OUT=build/signoff/full
                           # the hand-off views of that database, checked
    signoff run signoff/emu_engine.toml --only lock,design,bench

`.ci/run` installs what CI needs and calls `make ci`.
