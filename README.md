# Meadowfoam-WCG

Meadowfoam-WCG is the Wiener interpolation coefficient generator of an
LTE/NR handset modem's channel estimator. It takes a pilot-geometry
descriptor, evaluates the pilot-to-pilot and pilot-to-data correlation
matrices from sampled model functions, factors the first by Cholesky and
solves for up to 48 one-dimensional interpolation filters of up to 16 taps,
which leave two per beat on a 64-bit stream. It is hardened as one flat
ASAP7 macro, `wcg`, at 983.04 MHz, with five SRAM macros on an L-shaped
outline whose northeast corner is left to the channel estimator's SRAMs.

![Run B3 after the clock tree, cells coloured by unit: lanes red, orange and olive, solver control purple, evaluator green, memory ports blue, drain cyan, APB pink, macros grey](runs/tree-b3.png)

The picture shows run B3 after the clock tree and its repair (run records,
balanced tree). The northeast notch is empty. Lanes 0 and 2 each spread
over both arms, which lengthens their wires.

**Status: not signed off.** The RTL is frozen at 4b3ffc7. The design
meets timing at placement, and the clock tree now meets its skew target
at the tree stage (B3). B3 is routed, misses setup and hold after
extraction, and has not been through a whole sign-off run yet. The open
work is listed below with every known miss.

## Targets

Figures are from the commit named in each row's run; "open" means not
measured yet.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Function, bit-exact against the model | all beats | 10 of 10 bench runs pass | `signoff --only bench`, 4b3ffc7 |
| Full-size set (16 pilots, 48 outputs), three lanes | at most 5,120 cycles | 4,625 cycles | bench workload, 4b3ffc7 |
| Column recurrence | at most 18 cycles | 16 cycles | solver unit bench, 4b3ffc7 |
| Cells | about 50,000 (estimate) | 104,750 synthesized, 99,195 placed | run records, lanes; P6 |
| Core clock, setup at SS, placed | 1017.25 ps | -2.3 ps worst slack | P6 |
| Setup and hold after the clock tree | no negative slack | SS setup -16.3 ps; hold -69.0 ps at SS, -71.6 ps at FF (miss, hold repair capped) | B3 |
| Setup at global route, SS | no negative slack | -80.3 ps (global-route estimate), no overflow | B3 |
| Setup and hold after routing, func mode | no negative slack | SS setup -123.6 ps, SS hold -92.5 ps, FF hold -79.5 ps (flow's final report, extracted; miss) | B3 |
| Setup and hold after routing, shift mode | no negative slack | open | |
| Core skew | at most 80 ps | 58.2 ps at SS after the tree (placement estimate, clock wires on M5) | B3 |
| Clock-pin slew at TT | at most 60 ps | 54.4 ps on B2's tree after balancing (placement estimate) | run records, balanced tree |
| Idle power / full load | at most 15% | 4.3% (estimate: placed netlist, ideal clocks) | scripts/power.py on P2 |
| Partial load / full load | at most 40% | 28.1% (same estimate) | scripts/power.py on P2 |
| Flops behind clock gates | at least 90% | 98.2% | scripts/gated_flops.tcl on P2 |
| SLVT share of cells | at most 32% | 15.2% at placement, 15.4% after the tree | P6, B3 |
| Utilization over the L | 52% in the final layout | 45.5% at placement, 48.4% after the tree, final open | P6, B3 |
| Static IR drop per rail | at most 3% | open on the current grid | |
| Line and branch coverage | at least 90% | 99.7% and 98.5% | `signoff --only coverage`, 4b3ffc7 |
| Mutants caught | 26 of 30, 14 of 20 | 25 of 30, 16 of 20 (a listed miss) | `signoff --only mutants`, 4b3ffc7 |

## RTL freeze

The RTL is frozen at commit 4b3ffc7, the last commit that touched rtl/.
From here an RTL change needs a reason from a report, a review or a
failing test. The outline stays as the specification derives it (section
Floorplan): a box of 270.864 x 179.820 um with a northeast notch of
90.288 x 89.910 um. The synthesized standard-cell area is 12,565 um2
(13,762 um2 placed with scan flops, P6). The utilization that this outline
gives in the final layout is not measured yet. It is 45.5% at placement
and 48.4% after the tree (B3), under the 52% that the outline was sized
for.

## Layout of the repository

| Folder | Content |
|---|---|
| rtl/ | SystemVerilog, one module per file, top `wcg` |
| tb/ | Top-level testbench `wcg_tb`, macro models, unit benches |
| model/ | Bit-exact reference model, its tests and the vector generator |
| tests/ | Vectors (cases/), four-state reset check (xcheck/), power and scan simulations |
| constraints/ | `func.sdc` and `shift.sdc` |
| flow/ | OpenROAD-flow-scripts settings by stage and our hook scripts |
| scripts/ | Own checks and pictures |
| signoff/ | Sign-off configuration, the specification's limits, the pending list |
| doc/ | Specification, interface, integration notes, verification, design review |
| runs/ | Run table and records |

## Tools

The project needs the machine's `signoff` command (the sign-off; only
SIGNOFF PASS is signed off), OpenROAD-flow-scripts with the ASAP7 platform
and its fakeram macros, OpenROAD, Yosys with read_slang, Verilator 5,
Icarus Verilog 13, KLayout and Python 3.

## Commands

| Command | What it does |
|---|---|
| `make ci` | The test command: sign-off's lock, design, bench and mutants groups, the flow through global placement, `signoff run --early` on the placed database, and the floorplan check |
| `make place` | Synthesis, floorplan and placement, each stage redone only when its inputs' content changed |
| `make final` | The clock tree, routing, the final layout and GDS |
| `make signoff` | Everything above, the hand-off views, the whole `signoff run` and the project's own checks |
| `make model-test` | The model's tests |
| `python3 model/gen_cases.py` | Writes the vectors in tests/cases/ |
| `bash tests/xcheck/run.sh` | Four-state reset check in Icarus |
| `python3 scripts/power.py` | Power at full, partial and idle load from the bench's activity |
| `bash tests/scan/run.sh DB` | Scan shift through every chain of a stitched database |

`bash .ci/run` installs what it needs and runs `make ci`. `make WORK=DIR`
runs the flow in another work folder, and `signoff run signoff/wcg.toml -D
work=DIR` judges it.

## Open items

- B3 is routed with no router violations, and the flow's final report
  on it misses setup by 123.6 ps and hold by 92.5 ps at SS. The hand-off
  views, the whole sign-off run and the project's own checks on the final
  layout (skew, clock-pin slew, power, gated flops, scan shift,
  utilization) have not run on it yet.
- The first GDS (run R1, on an older placement and tree) showed what the
  layout checks find: DRC markers on the old grid's via stacks, which the
  new grid is meant to avoid but has not been checked against yet,
  unbuffered scan ports, which now get a buffer, and slew misses on the
  clock gates' test enables, which design repair now keeps a margin for.
- Hold after the tree misses by about 70 ps at SS and FF, because hold
  repair stops at its cap of 3% of the instances. Most of what is left
  are scan paths into SI, whose neighbours in a chain can sit on clock
  branches up to 58 ps apart, and the memories' inputs.
- Setup is -16.3 ps after the tree and -80.3 ps at global route at SS,
  because the skew that remains falls on paths that placement met with
  ideal clocks. No ECO stage has run yet.
- The cell count is about twice the plan's estimate. The choice of three
  lanes and its cost are in the run records (lanes).
- Mutants: 25 of 30 caught, one short of the bar. Two survivors are
  equivalent at three lanes and two change only the clock gates; the
  analysis is in the verification notes (Mutants) and the miss stands in
  signoff/pending.
- Power so far rests on the placed netlist with estimated parasitics and
  ideal clocks (Power and scan checks). IR drop at the final layout is
  not measured on the current grid.
